#!/usr/bin/env python3

import argparse
import hashlib
import os
import random
import re
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
CHECKED_BITS = 512
FOUR_STATE_BITS = 128
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
OWN_MODELS = [
    "tb/models/asap7_sequential.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/asap7_clock_gates.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeram7_64x256.sv",
]


class CheckError(Exception):
    pass


def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    paths = [os.path.join(folder, name) for name in KIT_FILES]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no cell model {path}")
    return paths


def digest(paths, extra=""):
    md5 = hashlib.md5(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                md5.update(block)
    return md5.hexdigest()


def stop(process):
    if process.poll() is None:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()


# every tool runs in a process group of its own, so that a failed check stops the tools that
# iverilog and verilator start in turn
def run_logged(command, log, cwd=ROOT, env=None, timeout=None, running=None):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        if running is not None:
            running.append(process)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(process)
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except BaseException:
            stop(process)
            raise
    if returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise CheckError(f"{command[0]} exited with {returncode}, see {log}\n" + "".join(tail))


# netlist

def write_netlist(odb, folder, threads):
    netlist = os.path.join(folder, "written.v")
    if os.path.isfile(netlist) and os.path.getmtime(netlist) > os.path.getmtime(odb):
        return netlist
    env = dict(os.environ, ODB=os.path.abspath(odb), NETLIST=os.path.abspath(netlist))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", "scripts/write_netlist.tcl"]
    run_logged(command, os.path.join(folder, "write_netlist.log"), env=env, timeout=1800)
    if not os.path.isfile(netlist):
        raise CheckError(f"OpenROAD wrote no netlist from {odb}")
    return netlist


# The platform has Verilog models of its RVT cells only, and the flavours differ in threshold alone, so
# every cell is mapped to its RVT twin.
def prepare_netlist(source, folder, threads):
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(source):
        raise CheckError(f"no netlist or database {source}")
    if source.endswith(".odb"):
        source = write_netlist(source, folder, threads)
    with open(source) as handle:
        lines = handle.readlines()

    instance = re.compile(r"^(\s+)([A-Za-z]\w*?)(_ASAP7_75t_(?:L|SL|R))?\s+(\\\S+|[A-Za-z_]\w*)(\s+\()")
    masters = {}
    for index, line in enumerate(lines):
        match = instance.match(line)
        if not match or match.group(2) in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        indent, master, flavour, name, rest = match.groups()
        if flavour:
            master = master + "_ASAP7_75t_R"
        masters[master] = masters.get(master, 0) + 1
        lines[index] = f"{indent}{master} {name}{rest}{line[match.end():]}"

    prepared = os.path.join(folder, "chest.v")
    with open(prepared, "w") as handle:
        handle.writelines(lines)
    cells = sum(masters.values())
    flops = sum(count for master, count in masters.items() if master.startswith(("SDFH", "DFF")))
    latches = sum(count for master, count in masters.items() if master.startswith("DLL"))
    gates = sum(count for master, count in masters.items() if master.startswith("ICG"))
    taps = sum(count for master, count in masters.items() if master.startswith("TAPCELL"))
    macros = sum(count for master, count in masters.items() if master.startswith("fakeram"))
    print(f"netlist {source}: {cells} cells ({cells - taps} without tap cells), {flops} flops, "
          f"{latches} latches, {gates} clock gates, {macros} macros")
    return prepared, cells


# scan shift

def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain table {path}")
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("chain", "flops", "latches"):
            if column not in header:
                raise CheckError(f"{path} has no column {column}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path} line {number} cannot be read: {line.strip()}")
            row = dict(zip(header, fields))
            chains[int(row["chain"])] = (int(row["flops"]), int(row["latches"]))
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def build_verilator(folder, top, sources, threads):
    binary = os.path.join(folder, f"V{top}")
    stamp = os.path.join(folder, "inputs.md5")
    flags = ["--binary", "--timing", "-j", str(threads), "--top-module", top, "-Mdir", folder,
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
             "--x-assign", "unique", "--x-initial", "unique"]
    inputs = digest(sources, " ".join(flags))
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == inputs:
        print(f"verilator: model up to date in {folder}")
        return binary
    os.makedirs(folder, exist_ok=True)
    start = time.time()
    run_logged(["verilator"] + flags + sources, os.path.join(folder, "..", "verilator.log"), timeout=7200)
    if not os.path.isfile(binary):
        raise CheckError(f"verilator built no {binary}")
    with open(stamp, "w") as handle:
        handle.write(inputs)
    print(f"verilator: model built in {time.time() - start:.0f} s")
    return binary


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("".join(str(word[chain]) for chain in reversed(range(CHAINS))) + "\n")


def read_response(path, cycles, label):
    if not os.path.isfile(path):
        raise CheckError(f"the {label} run wrote no {path}")
    with open(path) as handle:
        words = [line.strip() for line in handle]
    if len(words) != cycles or any(len(word) != CHAINS for word in words):
        raise CheckError(f"{path} holds {len(words)} words, not {cycles} of {CHAINS} bits")
    return ["".join(word[CHAINS - 1 - chain] for word in words) for chain in range(CHAINS)]


def scan(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    table = arguments.chains or os.path.join(os.path.dirname(arguments.input), "reports", "scan_chains.tsv")
    chains = read_chains(table)
    netlist, cells = prepare_netlist(arguments.input, os.path.join(out, "netlist"), arguments.threads)
    sources = ["tb/chest_scan_tb.sv"] + OWN_MODELS + kit_models() + [netlist]
    sources = [os.path.join(ROOT, path) if not os.path.isabs(path) else path for path in sources]

    longest = max(flops for flops, latches in chains.values())
    cycles = longest + CHECKED_BITS
    rng = random.Random(arguments.seed)
    stimulus = [[rng.randrange(2) for chain in range(CHAINS)] for cycle in range(cycles)]
    stimulus_file = os.path.join(out, "stimulus.txt")
    write_words(stimulus_file, stimulus)
    plusargs = [f"+stimulus={stimulus_file}", f"+cycles={cycles}"]

    # the four-state run is the slow one, so it checks fewer bits after the longest chain
    four_state_cycles = longest + FOUR_STATE_BITS
    four_state_file = os.path.join(out, "stimulus_four_state.txt")
    write_words(four_state_file, stimulus[:four_state_cycles])

    # Verilator is two-state, so an unknown shows there only as a random value. The four-state run
    # under Icarus Verilog shows it as X, and runs on one thread beside the Verilator build.
    icarus_response = os.path.join(out, "response_icarus.txt")
    program = os.path.join(out, "chest_scan_tb.vvp")
    for path in (icarus_response, program):
        if os.path.exists(path):
            os.remove(path)
    icarus_errors = []
    icarus_processes = []
    stopping = threading.Event()

    def four_state():
        try:
            run_logged(["iverilog", "-g2012", "-o", program, "-s", "chest_scan_tb"] + sources,
                       os.path.join(out, "iverilog.log"), timeout=3600, running=icarus_processes)
            if not stopping.is_set():
                run_logged(["vvp", "-n", program, f"+stimulus={four_state_file}", f"+cycles={four_state_cycles}",
                            f"+response={icarus_response}", "+resets=1"],
                           os.path.join(out, "run_icarus.log"), timeout=arguments.timeout, running=icarus_processes)
        except CheckError as error:
            icarus_errors.append(str(error))

    icarus_start = time.time()
    icarus = threading.Thread(target=four_state)
    if not arguments.two_state:
        icarus.start()

    # the tester may hold the resets either way during shift, so both are run, each from other
    # random register contents
    runs = []
    try:
        binary = build_verilator(os.path.join(out, "verilator", "obj"), "chest_scan_tb", sources,
                                 max(1, arguments.threads - 1))
        for label, level, seed in (("resets held high", 1, arguments.seed + 1),
                                   ("resets held low", 0, arguments.seed + 2)):
            response_file = os.path.join(out, f"response_resets{level}.txt")
            if os.path.exists(response_file):
                os.remove(response_file)
            command = [binary] + plusargs + [f"+response={response_file}", f"+resets={level}",
                                             f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
            start = time.time()
            run_logged(command, os.path.join(out, f"run_resets{level}.log"), timeout=3600)
            runs.append(read_response(response_file, cycles, label))
            print(f"run: Verilator, {label}, {cycles} cycles at 5 ns, random register contents from seed "
                  f"{seed}, {time.time() - start:.1f} s", flush=True)
    except BaseException:
        stopping.set()
        while icarus.is_alive():
            for process in icarus_processes:
                stop(process)
            icarus.join(timeout=1)
        raise

    if arguments.two_state:
        print("run: the four-state run is left out (--two-state), so unknowns show only as random values")
    else:
        icarus.join()
        if icarus_errors:
            raise CheckError("four-state run: " + icarus_errors[0])
        runs.append(read_response(icarus_response, four_state_cycles, "four-state"))
        print(f"run: Icarus Verilog, four states, resets held high, {four_state_cycles} cycles at 5 ns, every "
              f"register X at the start, {time.time() - icarus_start:.0f} s with its compilation", flush=True)

    passed = 0
    for chain in range(CHAINS):
        flops, latches = chains[chain]
        inverted = flops % 2
        sent = "".join(str(word[chain]) for word in stimulus)
        flipped = sent.translate(str.maketrans("01", "10"))
        checked = 0
        wrong = 0
        unknown = 0
        found = set()
        unknown_until = None
        if not arguments.two_state:
            unknown_until = max((index + 1 for index, bit in enumerate(runs[-1][chain]) if bit not in "01"), default=0)
        for response in runs:
            seen = response[chain]
            expected = flipped if inverted else sent
            for cycle in range(flops - 1, len(seen)):
                bit = seen[cycle]
                checked += 1
                if bit not in "01":
                    unknown += 1
                elif bit != expected[cycle - flops + 1]:
                    wrong += 1
            # the length and inversion that the response shows, from every offset
            shown = None
            for length in range(1, len(seen) - 64):
                tail = seen[length - 1:]
                if tail == sent[:len(tail)]:
                    shown = (length, 0)
                elif tail == flipped[:len(tail)]:
                    shown = (length, 1)
                if shown:
                    break
            found.add(shown)
        ok = wrong == 0 and unknown == 0 and found == {(flops, inverted)}
        passed += ok
        if len(found) == 1 and None not in found:
            length, shown_inverted = found.pop()
            shown_text = f"scan_out follows scan_in after {length} cycles, {'inverted' if shown_inverted else 'not inverted'}"
        elif found == {None}:
            shown_text = "scan_out follows scan_in at no length"
        else:
            shown_text = "scan_out follows scan_in differently in the runs: " + ", ".join(
                "none" if item is None else f"{item[0]} cycles{' inverted' if item[1] else ''}" for item in found)
        print(f"chain {chain:2d}: {flops} flops, {latches} lockup latches, expected {flops} cycles "
              f"{'inverted' if inverted else 'not inverted'}; {shown_text}; "
              f"{'' if unknown_until is None else f'four states: X in the first {unknown_until} cycles; '}{checked} bits checked, {wrong} wrong, {unknown} unknown: {'pass' if ok else 'FAIL'}")

    print(f"scan_sim: {passed} passed, {CHAINS - passed} failed")
    print(f"{cells} cells simulated in shift mode from {arguments.input}")
    return passed == CHAINS


# four-state reset check

CONTROL_OUTPUTS = ["pilot_ready", "sym_ready", "est_valid", "est_last", "ahb_hreadyout", "ahb_hresp"]


def xprop(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    netlist, cells = prepare_netlist(arguments.input, os.path.join(out, "netlist"), arguments.threads)
    sources = ["tb/chest_xprop_tb.sv"] + OWN_MODELS + kit_models() + [netlist]
    sources = [os.path.join(ROOT, path) if not os.path.isabs(path) else path for path in sources]
    program = os.path.join(out, "chest_xprop_tb.vvp")

    start = time.time()
    run_logged(["iverilog", "-g2012", "-o", program, "-s", "chest_xprop_tb"] + sources,
               os.path.join(out, "iverilog.log"), timeout=3600)
    print(f"iverilog: compiled in {time.time() - start:.0f} s", flush=True)

    log = os.path.join(out, "run.log")
    start = time.time()
    run_logged(["vvp", "-n", program], log, timeout=arguments.timeout)
    elapsed = time.time() - start

    figures = {}
    info = None
    ahb = None
    valid = None
    finished = None
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "OUTPUT" and len(fields) == 10:
                figures[fields[1]] = dict(zip(fields[2::2], fields[3::2]))
            elif fields[0] == "INFO":
                info = line.strip()
            elif fields[0] == "AHB" and len(fields) == 9:
                ahb = dict(zip(fields[1::2], fields[2::2]))
            elif fields[0] == "VALID" and len(fields) == 5:
                valid = dict(zip(fields[1::2], fields[2::2]))
            elif fields[0] == "END":
                finished = line.strip()
            elif fields[0] == "NOTE":
                print(line.rstrip())
    if finished is None:
        raise CheckError(f"the simulation did not reach its end, see {log}")
    print(f"run: {finished[4:]} of simulated time, {elapsed:.0f} s")

    passed = 0
    for name in CONTROL_OUTPUTS:
        if name not in figures:
            raise CheckError(f"{log} has no figure for {name}")
        figure = figures[name]
        samples = int(figure["samples"])
        unknown = int(figure["unknown"])
        ok = samples > 0 and unknown == 0
        passed += ok
        first = "" if unknown == 0 else f", the first at {figure['first_unknown_ns']} ns"
        known = float(figure["known_from_ns"])
        settled = f"known from {known:.1f} ns on" if known >= 0 else "unknown at the end"
        print(f"{name:14s} {samples} samples after reset, {unknown} unknown{first}; {settled}: "
              f"{'pass' if ok else 'FAIL'}")
    if ahb is None or info is None or valid is None:
        raise CheckError(f"{log} has no AHB, est_valid or data figures")
    print(f"est_last with est_valid high: {valid['samples']} samples, {valid['est_last_unknown']} unknown")
    print(f"AHB: {ahb['transfers']} transfers, {ahb['errors']} with ERROR, {ahb['timeouts']} timed out, "
          f"{ahb['unknown_reads']} reads with unknown data")
    print(f"data outputs, not checked: {info[5:]}")
    transfers_ok = int(ahb["timeouts"]) == 0 and int(ahb["errors"]) == 2
    if not transfers_ok:
        print("FAIL: every transfer must end, and exactly the two bad ones with ERROR")
    print(f"xprop_sim: {passed} passed, {len(CONTROL_OUTPUTS) - passed} failed")
    print(f"{cells} cells simulated in four states under Icarus Verilog from {arguments.input}")
    return passed == len(CONTROL_OUTPUTS) and transfers_ok


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scan_parser = commands.add_parser("scan")
    scan_parser.add_argument("input")
    scan_parser.add_argument("--chains")
    scan_parser.add_argument("--out", default="build/scan_sim")
    scan_parser.add_argument("--threads", type=int, default=3)
    scan_parser.add_argument("--seed", type=int, default=1)
    scan_parser.add_argument("--timeout", type=int, default=5400)
    scan_parser.add_argument("--two-state", action="store_true")
    xprop_parser = commands.add_parser("xprop")
    xprop_parser.add_argument("input")
    xprop_parser.add_argument("--out", default="build/xprop_sim")
    xprop_parser.add_argument("--threads", type=int, default=3)
    xprop_parser.add_argument("--timeout", type=int, default=5400)
    arguments = parser.parse_args()

    arguments.input = os.path.abspath(arguments.input)
    arguments.out = os.path.abspath(arguments.out)
    if getattr(arguments, "chains", None):
        arguments.chains = os.path.abspath(arguments.chains)
    start = time.time()
    try:
        ok = scan(arguments) if arguments.command == "scan" else xprop(arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        ok = False
    print(f"{'PASS' if ok else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
