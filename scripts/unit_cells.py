#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

DESCRIPTION = """\
Cells and cell area of each unit of a synthesized netlist, with the Liberty area of
every cell, as a reStructuredText table. With --def, a second table counts the
cells of the final database by what put them there (synthesis, replication, scan,
hold repair, clock tree, repair, port buffers).

Example, from the repository with the build of make signoff:

  scripts/unit_cells.py build/flow/1_synth.v --def build/flow/6_final.def
"""

# the flow's own sets: every flavour at ss, and the fakerams
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeram_256x64", "fakeram7_64x256"]

# wrappers that count with the unit that holds them
FOLDED = ("chest_clock_gate", "chest_sync")


def default_liberty():
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("FAIL: FLOW_HOME is not set and no --liberty was given")
    directory = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for family in FAMILIES:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*.lib*")))
            if not found:
                sys.exit(f"FAIL: no {family} {flavour} library at SS in {directory}")
            paths.extend(found)
    for macro in MACROS:
        paths.append(os.path.join(directory, f"{macro}.lib"))
    return paths


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
            if not area:
                continue
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            else:
                kind = "logic"
            cells.setdefault(match.group(1), (float(area.group(1)), kind))
    return cells


def read_netlist(path):
    modules = {}
    module = None
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule"}
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0].lstrip("\\")
                module = modules.setdefault(name, [])
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if module is None:
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                module.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def module_kind(name):
    return name.split("$")[0]


def scan_twin(master):
    match = re.match(r"^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$", master)
    return "SDFH" + match.group(1) if match else master


def cell_class(master, kind):
    if master.startswith("fakeram"):
        return "macro"
    if kind in ("flop", "latch", "gate"):
        return kind
    if re.match(r"^(BUF|INV|HB|CKINV)", master):
        return "buffer"
    if re.match(r"^(MAJ|FA)", master):
        return "majority"
    if re.match(r"^(XOR|XNOR|HA)", master):
        return "xor"
    return "logic"


# one row per unit; generate copies of one unit share a row
def unit_rows(modules, library, top):
    rows = collections.OrderedDict()
    members = collections.defaultdict(set)
    missing = set()

    def row_name(path):
        return re.sub(r"\[\d+\]", "[*]", path) if path else top

    def walk(module, path, unit):
        for master, name in modules[module]:
            if master in modules:
                child = f"{path}/{name}" if path else name
                if module_kind(master).startswith(FOLDED):
                    walk(master, child, unit)
                else:
                    key = row_name(child)
                    rows.setdefault(key, collections.Counter())
                    members[key].add(child)
                    walk(master, child, key)
                continue
            if master not in library:
                missing.add(master)
                continue
            area, kind = library[master]
            row = rows[unit]
            row["cells"] += 1
            row["area"] += area
            row["scan_area"] += library.get(scan_twin(master), (area, kind))[0]
            row[cell_class(master, kind)] += 1
            if master.startswith("fakeram"):
                row["macro_area"] += area

    rows[top] = collections.Counter()
    members[top].add(top)
    walk(top, "", top)
    if missing:
        sys.exit("FAIL: no Liberty area for " + ", ".join(sorted(missing)))
    return rows, members


def physical(master):
    return re.match(r"^(FILLER|TAPCELL|DECAP)", master) is not None


def added_kind(name, master, source):
    leaf = re.split(r"(?<!\\)/", name)[-1]
    if re.match(r"^TIE(HI|LO)", master):
        return "tie cells"
    if master.startswith("ICG") and (source == "TIMING" or re.search(r"_clone\d+$", leaf)):
        return "clock tree cells"
    if re.match(r"^(clkbuf_|clkload|delaybuf_|core_clk_|fabric_clk_)", leaf) \
            or leaf.startswith("u_icg_balance") or leaf.endswith("clock_buffer") or leaf.endswith("_far"):
        return "clock tree cells"
    if re.match(r"^hold\d+$", leaf):
        return "hold buffers"
    if re.match(r"^(wire|load_slew|rebuffer|max_length|clone|split)\d+$", leaf):
        return "repair buffers"
    if re.match(r"^(input|output)\d+$", leaf):
        return "port buffers"
    if leaf.startswith("scan_en_buffer"):
        return "scan enable buffers"
    if leaf.startswith("scan_lockup"):
        return "lockup latches"
    if re.search(r"_copy\d+$", leaf):
        return "replicated register copies"
    if master.startswith("fakeram"):
        return "SRAM macros"
    if source == "TIMING":
        return "other cells added by the flow"
    return "synthesized cells"


def read_def(path):
    kinds = collections.Counter()
    physical_cells = 0
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", pending, re.S)
            pending = ""
            if not match:
                continue
            name, master, rest = match.groups()
            source = re.search(r"\+\s+SOURCE\s+(\S+)", rest)
            if physical(master):
                physical_cells += 1
                continue
            kinds[added_kind(name, master, source.group(1) if source else "")] += 1
    return kinds, physical_cells


def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="hierarchical netlist from synthesis (1_synth.v)")
    parser.add_argument("--liberty", nargs="+", metavar="LIB",
                        help="Liberty files for the cell areas (default: the flow's SS libraries and the fakerams"
                             " under $FLOW_HOME/platforms/asap7/lib/NLDM)")
    parser.add_argument("--def", dest="def_file", metavar="DEF", help="final DEF, for the cells by origin")
    parser.add_argument("--top", default="chest", help="top module (default: chest)")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty or default_liberty())
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"FAIL: no module {arguments.top} in {arguments.netlist}")
    rows, members = unit_rows(modules, library, arguments.top)

    total = collections.Counter()
    for row in rows.values():
        total.update(row)
    headers = ["Unit", "Copies", "Cells", "Flops", "Clock gates", "MAJ", "XOR, XNOR", "Buffers, inverters",
               "Other logic", "Area (um2)", "With scan flops (um2)", "Share"]
    body = []
    cell_rows = [(name, row) for name, row in rows.items() if row["cells"]]
    cells_area = total["scan_area"] - total["macro_area"]
    for name, row in sorted(cell_rows, key=lambda item: -item[1]["scan_area"]):
        share = "" if row["macro"] else f"{100 * row['scan_area'] / cells_area:.1f}%"
        body.append([name, len(members[name]), number(row["cells"]), number(row["flop"] + row["latch"]),
                     number(row["gate"]), number(row["majority"]), number(row["xor"]), number(row["buffer"]),
                     number(row["logic"]), f"{row['area']:,.1f}", f"{row['scan_area']:,.1f}", share])
    body.append(["total", "", number(total["cells"]), number(total["flop"] + total["latch"]), number(total["gate"]),
                 number(total["majority"]), number(total["xor"]), number(total["buffer"]), number(total["logic"]),
                 f"{total['area']:,.1f}", f"{total['scan_area']:,.1f}", ""])
    print(table(headers, body))
    print()
    print(f"A row with copies sums them. Shares are of the {cells_area:,.1f} um2 of standard cells with scan flops.")

    if arguments.def_file:
        kinds, physical_cells = read_def(arguments.def_file)
        order = ["synthesized cells", "SRAM macros", "replicated register copies", "scan enable buffers",
                 "lockup latches", "hold buffers", "clock tree cells", "repair buffers", "port buffers",
                 "tie cells", "other cells added by the flow"]
        body = [[kind, number(kinds[kind])] for kind in order if kinds[kind]]
        body.append(["placed standard cells", number(sum(kinds.values()) - kinds["SRAM macros"])])
        print()
        print(table(["Cells in the final database", "Count"], body))
        print()
        print(f"The placed standard cells leave out the SRAM macros and {physical_cells:,} taps and fillers.")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
