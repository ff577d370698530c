#!/usr/bin/env python3

import os
import sys

NPIL = 12
NANT = 4
NSLOT = 4
NLAG = 12
NRE = 24
NBEAT = 96
PILOT_SCALE = 46341


def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    return high if x > high else low if x < low else x


def rnd_c(z, s):
    return (rnd(z[0], s), rnd(z[1], s))


def sat_c(z, n):
    return (sat(z[0], n), sat(z[1], n))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_c32(field):
    return (signed(field >> 16, 16), signed(field, 16))


def pack_c32(z):
    return ((z[0] & 0xFFFF) << 16) | (z[1] & 0xFFFF)


# pilot symbols

def symbol_bits(cfg, syms, s, i):
    port = cfg["slot_port"][s]
    b0 = (syms[i] >> (2 * port)) & 1
    b1 = (syms[i] >> (2 * port + 1)) & 1
    return 1 - 2 * b0, 1 - 2 * b1


def rot(cfg, syms, s, i, j, r):
    ai, bi = symbol_bits(cfg, syms, s, i)
    aj, bj = symbol_bits(cfg, syms, s, j)
    c = (ai * aj + bi * bj) // 2
    d = (bi * aj - ai * bj) // 2
    return (c * r[0] - d * r[1], c * r[1] + d * r[0])


def enabled(cfg, s):
    return (cfg["slot_en"] >> s) & 1 == 1


# profiles and weights

def lags_from_ram(cfg, ram):
    lags = []
    for s in range(NSLOT):
        words = ram["prof0"] if s < 2 else ram["prof1"]
        base = 8 * cfg["prof_sel"][s]
        slot_lags = []
        for k in range(NLAG):
            word = words[base + k // 2]
            slot_lags.append(unpack_c32(word >> (32 * (k % 2))))
        lags.append(slot_lags)
    return lags


def weights_from_ram(cfg, ram):
    weights = []
    for s in range(2):
        words = ram["wgt0"] if s == 0 else ram["wgt1"]
        base = 32 * cfg["wgt_sel"][s]
        slot_weights = []
        for n in range(NPIL):
            taps = []
            for t in range(4):
                word = words[base + 2 * n + t // 2]
                taps.append(unpack_c32(word >> (32 * (t % 2))))
            slot_weights.append(taps)
        weights.append(slot_weights)
    return weights


# covariance

def covariance(cfg, syms, lags):
    matrix = []
    for i in range(NPIL):
        row = []
        for j in range(i):
            acc_i = 0
            acc_q = 0
            for s in range(NSLOT):
                if enabled(cfg, s):
                    value = rot(cfg, syms, s, i, j, lags[s][i - j])
                    acc_i += value[0]
                    acc_q += value[1]
            row.append(sat_c((16 * acc_i, 16 * acc_q), 24))
        power = sum(lags[s][0][0] for s in range(NSLOT) if enabled(cfg, s))
        row.append((sat(16 * (power + cfg["noise_var"]), 24), 0))
        matrix.append(row)
    return matrix


# reciprocal

RECIP_TABLE = [(2 * (1 << 24) + (257 + 2 * i)) // (2 * (257 + 2 * i)) for i in range(128)]


def recip(d):
    assert 1 <= d < (1 << 23)
    p = d.bit_length() - 1
    n = d << (22 - p)
    table_value = RECIP_TABLE[(n >> 15) % 128]
    mantissa = min(rnd(n, 6), (1 << 17) - 1)
    e = rnd(mantissa * table_value, 16)
    f = (1 << 17) - e
    x = min(rnd(table_value * f, 16), 1 << 16)
    return x, p


# factorization and substitution

def snapshot(matrix):
    return [list(row) for row in matrix]


def factor_solve(A, Y):
    a = snapshot(A)
    y = [list(row) for row in Y]
    lower = [[None] * NPIL for _ in range(NPIL)]
    recips = []
    pivots = []
    clamp = False
    steps = []

    for k in range(NPIL):
        pivot = a[k][k][0]
        if pivot <= 0:
            pivot = 1
            clamp = True
        pivots.append(pivot)
        x, p = recip(pivot)
        recips.append((x, p))
        column = [a[i][k] if i >= k else None for i in range(NPIL)]

        for i in range(k + 1, NPIL):
            aik = column[i]
            lik = sat_c((rnd(aik[0] * x, p), rnd(aik[1] * x, p)), 24)
            lower[i][k] = lik
            q = rnd(aik[0] * aik[0] + aik[1] * aik[1], 2)
            a[i][i] = (sat(a[i][i][0] - rnd(q * x, p + 14), 24), 0)
            for j in range(k + 1, i):
                ajk = column[j]
                prod_i = lik[0] * ajk[0] + lik[1] * ajk[1]
                prod_q = lik[1] * ajk[0] - lik[0] * ajk[1]
                aij = a[i][j]
                a[i][j] = sat_c((aij[0] - rnd(prod_i, 16), aij[1] - rnd(prod_q, 16)), 24)
            for ant in range(NANT):
                yk = y[k][ant]
                prod_i = lik[0] * yk[0] - lik[1] * yk[1]
                prod_q = lik[0] * yk[1] + lik[1] * yk[0]
                yi = y[i][ant]
                y[i][ant] = sat_c((yi[0] - rnd(prod_i, 16), yi[1] - rnd(prod_q, 16)), 30)
        steps.append(snapshot(a))

    y_forward = [list(row) for row in y]

    z = []
    for k in range(NPIL):
        x, p = recips[k]
        z.append([sat_c((rnd(4 * v[0] * x, p), rnd(4 * v[1] * x, p)), 30) for v in y[k]])

    w = [None] * NPIL
    for k in range(NPIL - 1, -1, -1):
        row = []
        for ant in range(NANT):
            acc_i = 0
            acc_q = 0
            for i in range(k + 1, NPIL):
                lik = lower[i][k]
                wia = w[i][ant]
                acc_i += lik[0] * wia[0] + lik[1] * wia[1]
                acc_q += lik[0] * wia[1] - lik[1] * wia[0]
            zk = z[k][ant]
            row.append(sat_c((zk[0] - rnd(acc_i, 16), zk[1] - rnd(acc_q, 16)), 30))
        w[k] = row

    return {
        "L": lower,
        "recips": recips,
        "pivots": pivots,
        "clamp": clamp,
        "A_steps": steps,
        "Yfwd": y_forward,
        "Z": z,
        "W": w,
    }


# estimates at the pilots

def estimates(cfg, syms, lags, W):
    result = []
    for s in range(NSLOT):
        if not enabled(cfg, s):
            result.append([[(0, 0)] * NANT for _ in range(NPIL)])
            continue
        u = []
        for j in range(NPIL):
            aj, bj = symbol_bits(cfg, syms, s, j)
            u.append([(aj * v[0] + bj * v[1], aj * v[1] - bj * v[0]) for v in W[j]])
        slot_result = []
        for i in range(NPIL):
            row = []
            for ant in range(NANT):
                acc_i = 0
                acc_q = 0
                for j in range(NPIL):
                    if i >= j:
                        g = lags[s][i - j]
                    else:
                        r = lags[s][j - i]
                        g = (r[0], -r[1])
                    uj = u[j][ant]
                    acc_i += g[0] * uj[0] - g[1] * uj[1]
                    acc_q += g[0] * uj[1] + g[1] * uj[0]
                row.append(sat_c((rnd(acc_i * PILOT_SCALE, 26), rnd(acc_q * PILOT_SCALE, 26)), 32))
            slot_result.append(row)
        result.append(slot_result)
    return result


# interpolation and output

def first_tap(n, group):
    return min(max(n - 1 - group, 0), 8)


def output_detail(cfg, E, weights):
    group = cfg["cdm_group"]
    beats = []
    saturated = False
    for m in range(NRE):
        for ant in range(NANT):
            beat = []
            for s in range(NSLOT):
                if not enabled(cfg, s):
                    beat.append((0, 0))
                    continue
                if m % 2 == group:
                    value = rnd_c(E[s][m // 2][ant], 8)
                elif s < 2:
                    n = m // 2
                    base = first_tap(n, group)
                    acc_i = 0
                    acc_q = 0
                    for t in range(4):
                        g = weights[s][n][t]
                        e = E[s][base + t][ant]
                        acc_i += g[0] * e[0] - g[1] * e[1]
                        acc_q += g[0] * e[1] + g[1] * e[0]
                    value = (rnd(acc_i, 22), rnd(acc_q, 22))
                else:
                    value = (0, 0)
                clipped = sat_c(value, 16)
                if clipped != value:
                    saturated = True
                beat.append(clipped)
            beats.append(beat)
    return beats, saturated


def output_beats(cfg, E, weights):
    return output_detail(cfg, E, weights)[0]


def beat_word(beat):
    word = 0
    for s in range(NSLOT):
        word |= pack_c32(beat[s]) << (32 * s)
    return word


def window(cfg, pilots, syms, ram):
    lags = lags_from_ram(cfg, ram)
    weights = weights_from_ram(cfg, ram)
    A = covariance(cfg, syms, lags)
    Y = [[(16 * v[0], 16 * v[1]) for v in pilots[i]] for i in range(NPIL)]
    result = factor_solve(A, Y)
    E = estimates(cfg, syms, lags, result["W"])
    beats, saturated = output_detail(cfg, E, weights)
    result.update({
        "lags": lags,
        "weights": weights,
        "A": A,
        "Y": Y,
        "E": E,
        "beats": beats,
        "beats128": [beat_word(b) for b in beats],
        "saturated": saturated,
    })
    return result


# case files

CFG_FIELDS = (
    ("wgt_sel", 0, 6),
    ("prof_sel", 6, 20),
    ("cdm_group", 26, 1),
    ("slot_port", 27, 8),
    ("slot_en", 35, 4),
    ("noise_var", 39, 16),
)

WINDOW_LINES = 1 + 2 * NPIL + NBEAT


def pack_cfg(cfg):
    word = 0
    for name, low, width in CFG_FIELDS:
        value = cfg[name]
        if name == "wgt_sel":
            value = value[0] | (value[1] << 3)
        elif name == "prof_sel":
            value = sum(v << (5 * s) for s, v in enumerate(value))
        elif name == "slot_port":
            value = sum(v << (2 * s) for s, v in enumerate(value))
        assert 0 <= value < (1 << width)
        word |= value << low
    return word


def unpack_cfg(word):
    cfg = {}
    for name, low, width in CFG_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if name == "wgt_sel":
            value = [value & 7, (value >> 3) & 7]
        elif name == "prof_sel":
            value = [(value >> (5 * s)) & 31 for s in range(NSLOT)]
        elif name == "slot_port":
            value = [(value >> (2 * s)) & 3 for s in range(NSLOT)]
        cfg[name] = value
    return cfg


def pilot_word(beat):
    word = 0
    for ant in range(NANT):
        word |= pack_c32(beat[ant]) << (32 * ant)
    return word


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(folder):
    words = read_hex(os.path.join(folder, "ram.hex"))
    ram = {name: words[256 * b:256 * b + 256] for b, name in enumerate(("prof0", "prof1", "wgt0", "wgt1"))}
    count = read_hex(os.path.join(folder, "meta.hex"))[0]
    lines = read_hex(os.path.join(folder, "win.hex"))
    assert len(lines) == count * WINDOW_LINES
    windows = []
    for w in range(count):
        block = lines[w * WINDOW_LINES:(w + 1) * WINDOW_LINES]
        header = block[0]
        pilots = [[unpack_c32(word >> (32 * ant)) for ant in range(NANT)] for word in block[1:13]]
        windows.append({
            "index": header & 0xFF,
            "cfg": unpack_cfg(header >> 8),
            "clamp": (header >> 63) & 1 == 1,
            "saturated": (header >> 64) & 1 == 1,
            "pilots": pilots,
            "syms": [word & 0xFF for word in block[13:25]],
            "beats128": block[25:],
        })
    return ram, windows


# debug dump

def format_c(z):
    return "(%d,%d)" % z


def dump(case, index):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    ram, windows = read_case(os.path.join(root, "tests", "cases", case))
    entry = windows[index]
    cfg = entry["cfg"]
    result = window(cfg, entry["pilots"], entry["syms"], ram)
    out = sys.stdout

    out.write("window %d index %d\n" % (index, entry["index"]))
    out.write("cfg %s\n" % cfg)
    out.write("sym %s\n" % " ".join("%02x" % v for v in entry["syms"]))
    for s in range(NSLOT):
        out.write("lags slot %d %s\n" % (s, " ".join(format_c(v) for v in result["lags"][s])))
    for i in range(NPIL):
        out.write("y %2d %s\n" % (i, " ".join(format_c(v) for v in entry["pilots"][i])))
    for i in range(NPIL):
        out.write("A %2d %s\n" % (i, " ".join(format_c(v) for v in result["A"][i])))
    for k in range(NPIL):
        x, p = result["recips"][k]
        out.write("pivot %2d d %d X %d p %d\n" % (k, result["pivots"][k], x, p))
        for i in range(k + 1, NPIL):
            out.write("  A_step %2d row %2d %s\n" % (
                k, i, " ".join(format_c(v) for v in result["A_steps"][k][i][k + 1:])))
    for i in range(1, NPIL):
        out.write("L %2d %s\n" % (i, " ".join(format_c(v) for v in result["L"][i][:i])))
    for name in ("Yfwd", "Z", "W"):
        for i in range(NPIL):
            out.write("%s %2d %s\n" % (name, i, " ".join(format_c(v) for v in result[name][i])))
    for s in range(NSLOT):
        for i in range(NPIL):
            out.write("E %d %2d %s\n" % (s, i, " ".join(format_c(v) for v in result["E"][s][i])))
    for b, word in enumerate(result["beats128"]):
        mark = "" if word == entry["beats128"][b] else "  differs from win.hex %032x" % entry["beats128"][b]
        out.write("beat %2d %032x %s%s\n" % (b, word, " ".join(format_c(v) for v in result["beats"][b]), mark))
    out.write("clamp %d saturated %d\n" % (result["clamp"], result["saturated"]))


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] != "dump":
        sys.stderr.write("usage: chest_model.py dump CASE WINDOW\n")
        sys.exit(2)
    dump(sys.argv[2], int(sys.argv[3]))
