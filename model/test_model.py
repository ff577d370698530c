#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chest_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# measured over every mantissa (d from 2^22 to 2^23 - 1): 2.32 * 2^-16
RECIP_BOUND = 2.5 / 65536


def blank_ram():
    return {name: [0] * 256 for name in ("prof0", "prof1", "wgt0", "wgt1")}


def store_profile(ram, bank, q, lags):
    for h in range(6):
        ram[bank][8 * q + h] = model.pack_c32(lags[2 * h]) | (model.pack_c32(lags[2 * h + 1]) << 32)


def store_weights(ram, bank, w, tap):
    for n in range(model.NPIL):
        for h in range(2):
            ram[bank][32 * w + 2 * n + h] = model.pack_c32(tap) | (model.pack_c32(tap) << 32)


class Rounding(unittest.TestCase):

    def test_rnd(self):
        self.assertEqual(model.rnd(1, 1), 1)
        self.assertEqual(model.rnd(-1, 1), 0)
        self.assertEqual(model.rnd(-3, 1), -1)
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-5, 0), -5)
        self.assertEqual(model.rnd(0x7FFF, 16), 0)
        self.assertEqual(model.rnd(0x8000, 16), 1)
        self.assertEqual(model.rnd(-0x8000, 16), 0)
        self.assertEqual(model.rnd(-0x8001, 16), -1)
        self.assertEqual(model.rnd(-(1 << 40), 20), -(1 << 20))

    def test_sat(self):
        self.assertEqual(model.sat(1 << 23, 24), (1 << 23) - 1)
        self.assertEqual(model.sat((1 << 23) - 1, 24), (1 << 23) - 1)
        self.assertEqual(model.sat(-(1 << 23), 24), -(1 << 23))
        self.assertEqual(model.sat(-(1 << 23) - 1, 24), -(1 << 23))
        self.assertEqual(model.sat(40000, 16), 32767)
        self.assertEqual(model.sat(-40000, 16), -32768)


class Reciprocal(unittest.TestCase):

    def check(self, d):
        x, p = model.recip(d)
        self.assertTrue(0 <= p <= 22)
        self.assertTrue((1 << 15) <= x <= (1 << 16))
        self.assertLessEqual(abs(x * d / 2.0 ** (16 + p) - 1), RECIP_BOUND, "d = %d" % d)

    def test_table(self):
        self.assertEqual(len(model.RECIP_TABLE), 128)
        self.assertEqual(model.RECIP_TABLE[0], 65281)
        self.assertEqual(model.RECIP_TABLE[127], 32832)
        for i, value in enumerate(model.RECIP_TABLE):
            self.assertLessEqual(abs(value - 2 ** 24 / (257 + 2 * i)), 0.5)

    def test_small(self):
        for d in range(1, 1 << 16):
            self.check(d)

    def test_mantissa_sweep(self):
        for d in range(1 << 22, 1 << 23, 3):
            self.check(d)
        self.check((1 << 23) - 1)


class HandWorked(unittest.TestCase):
    """Ports 0 and 1, white profiles of power 1.0, V = 0, one symbol pair on every RE.

    x0 = (1 + j) / sqrt(2) and x1 = (-1 + j) / sqrt(2), so R = 2 I and every
    pivot is 2^19, with p = 19 and X = rnd(65281 * 65791, 16) = 65535.
    y = 1000 - 250j gives Z = W = (8000, -2000), which is y / 2 with 4
    fraction bits. Slot 0: u = (1 - j) W = 6000 - 10000j and
    E = rnd(16384 u 46341, 26) = (67882, -113137). Slot 1: u = (-1 - j) W,
    E = (-113137, -67882). Outputs are rnd(E, 8).
    """

    def setUp(self):
        self.cfg = {"noise_var": 0, "slot_en": 0x3, "slot_port": [0, 1, 2, 3], "cdm_group": 0,
                    "prof_sel": [3, 5, 0, 0], "wgt_sel": [1, 2]}
        self.syms = [0b0100] * model.NPIL
        self.pilots = [[(1000, -250)] * model.NANT for _ in range(model.NPIL)]
        self.white = [(16384, 0)] + [(0, 0)] * 11
        self.ram = blank_ram()
        store_profile(self.ram, "prof0", 3, self.white)
        store_profile(self.ram, "prof0", 5, self.white)
        store_weights(self.ram, "wgt0", 1, (4096, 0))
        store_weights(self.ram, "wgt1", 2, (4096, 0))

    def test_window(self):
        result = model.window(self.cfg, self.pilots, self.syms, self.ram)
        self.assertEqual(result["lags"][0], self.white)
        self.assertEqual(result["A"][0][0], (524288, 0))
        self.assertEqual(result["A"][5][2], (0, 0))
        self.assertEqual(result["recips"], [(65535, 19)] * 12)
        self.assertFalse(result["clamp"])
        for k in range(model.NPIL):
            self.assertEqual(result["W"][k], [(8000, -2000)] * 4)
            self.assertEqual(result["E"][0][k], [(67882, -113137)] * 4)
            self.assertEqual(result["E"][1][k], [(-113137, -67882)] * 4)
            self.assertEqual(result["E"][2][k], [(0, 0)] * 4)
        for beat in result["beats"]:
            self.assertEqual(beat, [(265, -442), (-442, -265), (0, 0), (0, 0)])
        self.assertEqual(result["beats128"][0], 0xFE46FEF70109FE46)
        self.assertFalse(result["saturated"])

    def test_first_column(self):
        # r(1) = 0.5 + 0.25j on slot 0 gives A(1,0) = (131072, 65536)
        # L(1,0) = rnd(A * 65535, 19) = (16384, 8192), Q = rnd(|A|^2, 2) = 5368709120,
        # A(1,1) = 524288 - rnd(5368709120 * 65535, 33) = 483329
        lags = [list(self.white) for _ in range(4)]
        lags[0][1] = (8192, 4096)
        matrix = model.covariance(self.cfg, self.syms, lags)
        self.assertEqual(matrix[1][0], (131072, 65536))
        y = [[(16 * v[0], 16 * v[1]) for v in row] for row in self.pilots]
        result = model.factor_solve(matrix, y)
        self.assertEqual(result["L"][1][0], (16384, 8192))
        self.assertEqual(result["L"][2][0], (0, 0))
        self.assertEqual(result["pivots"][1], 483329)
        self.assertEqual(result["A_steps"][0][1][1], (483329, 0))


class Clamp(unittest.TestCase):

    def setUp(self):
        self.cfg = {"noise_var": 0, "slot_en": 0x1, "slot_port": [2, 0, 0, 0], "cdm_group": 1,
                    "prof_sel": [0, 0, 0, 0], "wgt_sel": [0, 0]}
        self.syms = [(37 * i + 11) % 256 for i in range(model.NPIL)]
        self.y = [[(16 * (100 * i - 300), 16 * 50)] * 4 for i in range(model.NPIL)]

    def solve(self, power, noise_var):
        self.cfg["noise_var"] = noise_var
        lags = [[(power, 0)] * model.NLAG for _ in range(4)]
        return model.factor_solve(model.covariance(self.cfg, self.syms, lags), self.y)

    def test_flat_profile_clamps(self):
        result = self.solve(14746, 0)
        self.assertTrue(result["clamp"])
        self.assertIn(1, result["pivots"])
        before = [result["A_steps"][k - 1][k][k][0] for k in range(1, model.NPIL)]
        self.assertTrue(min(before) <= 0)

    def test_noise_allowance_avoids_clamp(self):
        result = self.solve(14746, 164)
        self.assertFalse(result["clamp"])


class Cases(unittest.TestCase):

    def test_committed_cases(self):
        folder = os.path.join(ROOT, "tests", "cases")
        names = sorted(os.listdir(folder))
        self.assertEqual(names, ["config", "corner", "reload", "workload"])
        for name in names:
            ram, windows = model.read_case(os.path.join(folder, name))
            for entry in windows:
                self.assertEqual(model.unpack_cfg(model.pack_cfg(entry["cfg"])), entry["cfg"])
                result = model.window(entry["cfg"], entry["pilots"], entry["syms"], ram)
                self.assertEqual(result["beats128"], entry["beats128"])
                self.assertEqual(result["clamp"], entry["clamp"])
                self.assertEqual(result["saturated"], entry["saturated"])


if __name__ == "__main__":
    unittest.main()
