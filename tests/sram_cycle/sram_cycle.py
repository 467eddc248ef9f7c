#!/usr/bin/env python3
"""Transistor-level read-cycle check of an IHP SG13G2 single-port SRAM macro.

Subcommands:
  deck     convert the kit's CDL netlist for ngspice and write the test decks,
           optionally with an estimated bit-line and word-line wire load and
           with the array cut to the rows the test addresses
  check    read the ngspice results, check every read word at the capture
           point and report the access time of each read
  selftest show that the check fails on wrong waveforms
  cellcap  measure the bit-line capacitance of a bit cell with its word line off
  sense    report the sense amplifier's input differential from saved nodes

The kit files are read from $PDK_ROOT at run time; nothing of the kit is
copied into the repository. All generated files go to the build folder.
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

CORNERS = {
    # name: (model library section of cornerMOSlv.lib, supply in V, temperature in C)
    "slow": ("mos_ss", 1.08, 125.0),
    "typ": ("mos_tt", 1.20, 25.0),
}


def pdk_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("error: PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2"
    if not path.is_dir():
        sys.exit(f"error: {path} does not exist")
    return path


# --------------------------------------------------------------------------
# CDL to ngspice conversion
# --------------------------------------------------------------------------

def read_cdl_lines(path):
    """Return logical lines of a CDL file with continuation lines joined."""
    lines = []
    with open(path, encoding="latin-1") as handle:
        for raw in handle:
            text = raw.rstrip("\n")
            if text.startswith("+"):
                if not lines:
                    sys.exit(f"error: {path}: continuation line before any statement")
                lines[-1] += " " + text[1:]
            else:
                lines.append(text)
    return lines


def node_name(name):
    """Map a CDL node name to an ngspice node name."""
    return name.replace("!", "").replace("<", "[").replace(">", "]")


def convert_cdl(cdl_path, top, out_path, rsh_lvsres):
    """Write an ngspice netlist of the CDL and return device counts.

    - MOSFET lines (M...) become instances (X...) of the kit's sg13_lv_nmos
      and sg13_lv_pmos sub-circuits; nrd and nrs, which those sub-circuits
      do not take, are dropped.
    - The '/' before a sub-circuit name on X lines is removed.
    - R lines of the LVS-only model 'lvsres' (metal separators) become plain
      resistors of rsh_lvsres * l / w ohm.
    - '!' is removed from global net names; '<' and '>' become '[' and ']'.
    Any other statement stops the conversion with an error.
    """
    lines = read_cdl_lines(cdl_path)
    out = [f"* ngspice netlist converted from {cdl_path.name} by sram_cycle.py (generated, do not edit)"]
    subckts = {}
    current = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("*"):
            continue
        tokens = text.split()
        head = tokens[0].upper()
        if head == ".SUBCKT":
            current = tokens[1]
            ports = [node_name(t) for t in tokens[2:]]
            subckts[current] = {"ports": ports, "inst": [], "mos": 0, "res": 0}
            names = {}
            out.append(f".subckt {current} " + " ".join(ports))
            continue
        if head == ".ENDS":
            out.append(".ends")
            current = None
            continue
        if current is None:
            sys.exit(f"error: {cdl_path.name}:{number}: statement outside a sub-circuit: {text[:80]}")
        kind = head[0]
        if kind == "M":
            name, d, g, s, b, model = tokens[:6]
            if model not in ("sg13_lv_nmos", "sg13_lv_pmos"):
                sys.exit(f"error: {cdl_path.name}:{number}: unknown MOS model {model}")
            params = [p for p in tokens[6:] if not p.lower().startswith(("nrd=", "nrs="))]
            nodes = [node_name(n) for n in (d, g, s, b)]
            out.append(f"X{node_name(name)} " + " ".join(nodes) + f" {model} " + " ".join(params))
            subckts[current]["mos"] += 1
        elif kind == "R":
            name, a, b, model = tokens[:4]
            if model != "lvsres":
                sys.exit(f"error: {cdl_path.name}:{number}: unknown resistor model {model}")
            values = dict(p.split("=", 1) for p in tokens[4:])
            ohm = rsh_lvsres * float(values["l"]) / float(values["w"])
            out.append(f"{node_name(name)} {node_name(a)} {node_name(b)} {ohm:.4g}")
            subckts[current]["res"] += 1
        elif kind == "X":
            body = [t for t in tokens[1:] if t != "/"]
            cell = body[-1]
            nodes = [node_name(n) for n in body[:-1]]
            out.append(f"{node_name(tokens[0])} " + " ".join(nodes) + f" {cell}")
            subckts[current]["inst"].append((cell, len(nodes)))
        else:
            sys.exit(f"error: {cdl_path.name}:{number}: unsupported statement: {text[:80]}")
        # ngspice folds case: two names of one sub-circuit that differ only
        # in case would be merged silently.
        for n in tokens[1:]:
            if "=" in n or n == "/":
                continue
            low = node_name(n).lower()
            if low in names and names[low] != node_name(n):
                sys.exit(f"error: {cdl_path.name}:{number}: names {names[low]} and {n} differ only in case")
            names[low] = node_name(n)

    if top not in subckts:
        sys.exit(f"error: {cdl_path.name} has no sub-circuit {top}")
    for name, sub in subckts.items():
        for cell, count in sub["inst"]:
            if cell not in subckts:
                sys.exit(f"error: {name} instantiates {cell}, which {cdl_path.name} does not define")
            if len(subckts[cell]["ports"]) != count:
                sys.exit(f"error: {name} connects {count} nodes to {cell}, which has {len(subckts[cell]['ports'])} ports")

    memo = {}

    def flat(name):
        if name not in memo:
            sub = subckts[name]
            mos, res = sub["mos"], sub["res"]
            for cell, _ in sub["inst"]:
                m, r = flat(cell)
                mos += m
                res += r
            memo[name] = (mos, res)
        return memo[name]

    mos, res = flat(top)
    out_path.write_text("\n".join(out) + "\n")
    return {"ports": subckts[top]["ports"], "mos": mos, "res": res}


# --------------------------------------------------------------------------
# Array options: wire load and row cut
# --------------------------------------------------------------------------

# GDS layer numbers of the kit's layer map for the two array wiring layers
GDS_LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0)}


def layers_rc(pdk):
    """Return {layer: (ohm per um, fF per um)} of the kit's LAYERS_RC table."""
    path = pdk / "libs.tech/librelane/config.tcl"
    table = {}
    pattern = re.compile(r'^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)')
    for line in path.read_text().splitlines():
        m = pattern.match(line.strip())
        if m:
            # kOhm/um and pF/um, as given to OpenROAD's set_layer_rc
            table.setdefault(m.group(1), {})[m.group(2)] = float(m.group(3)) * 1e3
    out = {}
    for layer in GDS_LAYERS:
        if set(table.get(layer, {})) != {"res", "cap"}:
            sys.exit(f"error: {path} gives no LAYERS_RC res and cap for {layer}")
        out[layer] = (table[layer]["res"], table[layer]["cap"])
    return out, path


def wire_estimate(pdk, macro):
    """Estimate the bit-line and word-line wiring of one bit cell.

    The bit-line length is the height of the macro's column cell and the
    word-line length the width of its matrix cell in the GDS, divided by the
    rows and columns that the matrix cell's name gives. The bit cell's
    longest vertical shape must be on Metal2 (bit lines) and its longest
    horizontal one on Metal3 (word line). R and C per um are the kit's
    LAYERS_RC figures for those layers."""
    try:
        import klayout.db as kdb
    except ImportError:
        sys.exit("error: the klayout Python module is needed for --wire-load (run with $PYTHON_EXE)")
    gds = pdk / "libs.ref/sg13g2_sram/gds" / f"{macro}.gds"
    if not gds.is_file():
        sys.exit(f"error: {gds} does not exist")
    layout = kdb.Layout()
    layout.read(str(gds))
    dbu = layout.dbu
    column = matrix = cell = None
    for c in layout.each_cell():
        if re.search(r"_1P_COLUMN_\d+$", c.name):
            column = c
        m = re.search(r"_1P_MATRIX_(\d+)x(\d+)$", c.name)
        if m:
            matrix, rows, cols = c, int(m.group(1)), int(m.group(2))
        if c.name.endswith("_1P_BITKIT_CELL"):
            cell = c
    if not (column and matrix and cell):
        sys.exit(f"error: {gds.name}: no column, matrix or bit cell found")
    bl_um = column.bbox().height() * dbu
    wl_um = matrix.bbox().width() * dbu
    longest = {}
    for layer, (num, dt) in GDS_LAYERS.items():
        index = layout.find_layer(num, dt)
        if index is None:
            sys.exit(f"error: {gds.name} has no layer {layer} ({num}/{dt})")
        region = kdb.Region(cell.begin_shapes_rec(index)).merged()
        longest[layer] = (max((b.bbox().height() for b in region.each()), default=0) * dbu,
                          max((b.bbox().width() for b in region.each()), default=0) * dbu)
    cell_w = cell.bbox().width() * dbu
    cell_h = cell.bbox().height() * dbu
    # the word line crosses the cell on Metal3; the bit lines run on Metal2
    if longest["Metal3"][1] < 0.95 * cell_w or longest["Metal2"][0] < 0.5 * cell_h:
        sys.exit(f"error: {cell.name}: no Metal3 word line across the cell or no Metal2 bit line along it")
    rc, rc_path = layers_rc(pdk)
    bl_seg = bl_um / rows
    wl_seg = wl_um / cols
    return {
        "gds": str(gds), "rc_source": str(rc_path),
        "rows": rows, "columns": cols, "bit_line_um": bl_um, "word_line_um": wl_um,
        "bit_line_layer": "Metal2", "word_line_layer": "Metal3",
        "ohm_per_um": {k: v[0] for k, v in rc.items()}, "ff_per_um": {k: v[1] for k, v in rc.items()},
        "bl_ohm": bl_seg * rc["Metal2"][0], "bl_ff": bl_seg * rc["Metal2"][1],
        "wl_ohm": wl_seg * rc["Metal3"][0], "wl_ff": wl_seg * rc["Metal3"][1],
    }


def split_subckts(text):
    """Return (order, {name: (header, body lines)}) of a converted netlist."""
    order, subs, current = [], {}, None
    for line in text.splitlines():
        if line.startswith(".subckt "):
            current = line.split()[1]
            order.append(current)
            subs[current] = (line, [])
        elif line == ".ends":
            current = None
        elif current is not None:
            subs[current][1].append(line)
        elif not line.startswith("*"):
            sys.exit(f"error: netlist line outside a sub-circuit: {line[:80]}")
    return order, subs


def find_subckt(subs, pattern):
    names = [n for n in subs if re.search(pattern, n)]
    if len(names) != 1:
        sys.exit(f"error: expected one sub-circuit matching {pattern}, found {names}")
    return names[0]


def ports(subs, name):
    return subs[name][0].split()[2:]


def instances(body, cell):
    """Yield (index, name, nodes) of the instances of 'cell' in a body."""
    for index, line in enumerate(body):
        tokens = line.split()
        if tokens[0].startswith("X") and tokens[-1] == cell:
            yield index, tokens[0], tokens[1:-1]


ROW_PORT = re.compile(r"^A_[LR]?WL\[(\d+)\]$")


def arrange_array(path, top, wires, keep_rows, cut_ff):
    """Rewrite the converted netlist at 'path' for the array options.

    wires: per-cell wire figures (wire_estimate) or None. The bit cell's
    per-cell metal resistors become the wire resistance of one cell pitch,
    and each bit-line and word-line segment gets its wire capacitance.
    keep_rows: matrix rows whose bit cells stay, or None for all. In every
    other row each bit cell becomes a load cell (the same wire segments plus
    cut_ff on each bit line for the off access transistor) and the row's
    two edge dummies are dropped."""
    order, subs = split_subckts(path.read_text())
    cell = find_subckt(subs, r"_1P_BITKIT_CELL$")
    block = find_subckt(subs, r"_1P_BITKIT_16x2_SRAM$")
    edge = find_subckt(subs, r"_1P_BITKIT_16x2_EDGE_LR$")
    column = find_subckt(subs, r"_1P_COLUMN_pcell_\d+$")
    matrix = find_subckt(subs, r"_1P_MATRIX_pcell_\d+$")
    if ports(subs, cell) != ["BLC_BOT", "BLC_TOP", "BLT_BOT", "BLT_TOP", "LWL", "NW", "PW", "RWL", "VDD", "VSS"]:
        sys.exit(f"error: unexpected ports of {cell}: {ports(subs, cell)}")
    header, body = subs[cell]
    segments = {frozenset(("BLT_BOT", "BLT_TOP")): "bl", frozenset(("BLC_BOT", "BLC_TOP")): "bl",
                frozenset(("LWL", "RWL")): "wl"}
    res = [l.split() for l in body if l.startswith("R")]
    kinds = {frozenset(r[1:3]): r for r in res}
    if len(res) != 3 or set(kinds) != set(segments):
        sys.exit(f"error: {cell}: metal resistors {sorted(map(sorted, kinds))} are not the bit-line and word-line segments")
    ohm = {"bl": None, "wl": None}
    for key, r in kinds.items():
        ohm[segments[key]] = float(r[3])
    if wires:
        ohm = {"bl": wires["bl_ohm"], "wl": wires["wl_ohm"]}
        body = [l for l in body if not l.startswith("R")]
        body += [f"R0 BLT_BOT BLT_TOP {ohm['bl']:.4g}", f"R1 BLC_BOT BLC_TOP {ohm['bl']:.4g}",
                 f"R2 RWL LWL {ohm['wl']:.4g}",
                 f"CW0 BLT_TOP VSS {wires['bl_ff']:.4g}f", f"CW1 BLC_TOP VSS {wires['bl_ff']:.4g}f",
                 f"CW2 RWL VSS {wires['wl_ff']:.4g}f"]
        subs[cell] = (header, body)
    if keep_rows is not None:
        if cut_ff is None:
            sys.exit("error: --keep-rows needs --cut-cap-ff (see the cellcap command)")
        # load cell: the wire segments and the off access transistors' capacitance
        wire_ff = wires["bl_ff"] if wires else 0.0
        load_name = cell + "_LOAD"
        load_body = [f"R0 BLT_BOT BLT_TOP {ohm['bl']:.4g}", f"R1 BLC_BOT BLC_TOP {ohm['bl']:.4g}",
                     f"R2 RWL LWL {ohm['wl']:.4g}",
                     f"CD0 BLT_BOT VSS {cut_ff + wire_ff:.4g}f", f"CD1 BLC_TOP VSS {cut_ff + wire_ff:.4g}f"]
        if wires:
            load_body.append(f"CW2 RWL VSS {wires['wl_ff']:.4g}f")
        subs[load_name] = (header.replace(cell, load_name, 1), load_body)
        order.insert(order.index(cell) + 1, load_name)
        keep = set(keep_rows)

        def variants(container, sub, row_of_node, row_port, replace):
            """Give each instance of 'sub' in 'container' a variant that keeps
            the instances of the kept rows and replaces (or drops) the others."""
            sub_ports = ports(subs, sub)
            c_body = subs[container][1]
            for index, name, nodes in list(instances(c_body, sub)):
                local = {}
                for port, node in zip(sub_ports, nodes):
                    if ROW_PORT.match(port):
                        if node not in row_of_node:
                            sys.exit(f"error: {container}/{name}: no row known for node {node}")
                        local[port] = row_of_node[node]
                mask = 0
                s_header, s_body = subs[sub]
                new_body = []
                for line in s_body:
                    tokens = line.split()
                    if not tokens[0].startswith("X"):
                        new_body.append(line)
                        continue
                    row_node = tokens[1 + row_port]
                    if row_node not in local:
                        sys.exit(f"error: {sub}/{tokens[0]}: {row_node} is not a row port")
                    if local[row_node] in keep:
                        mask |= 1 << (local[row_node] % 16)
                        new_body.append(line)
                    elif replace:
                        new_body.append(" ".join(tokens[:-1] + [replace]))
                v_name = f"{sub}_KEEP{mask:04x}"
                if v_name not in subs:
                    subs[v_name] = (s_header.replace(sub, v_name, 1), new_body)
                    order.insert(order.index(sub) + 1, v_name)
                c_body[index] = " ".join([name] + nodes + [v_name])

        # rows of the column's nodes: its row ports carry the matrix row
        col_rows = {}
        for port in ports(subs, column):
            m = ROW_PORT.match(port)
            if m:
                col_rows[port] = int(m.group(1))
        unknown = keep - set(col_rows.values())
        if unknown:
            sys.exit(f"error: {column} has no rows {sorted(unknown)}")
        variants(column, block, col_rows, 4, load_name)
        # rows of the matrix's nodes: through the column instances
        mat_rows = {}
        for _, name, nodes in instances(subs[matrix][1], column):
            for port, node in zip(ports(subs, column), nodes):
                if port in col_rows:
                    if mat_rows.get(node, col_rows[port]) != col_rows[port]:
                        sys.exit(f"error: {matrix}: node {node} is row {mat_rows[node]} and {col_rows[port]}")
                    mat_rows[node] = col_rows[port]
        variants(matrix, edge, mat_rows, 0, None)
    text = ["* ngspice netlist converted from the kit's CDL by sram_cycle.py, with the array options"
            f" wire load {'on' if wires else 'off'}, rows kept {'all' if keep_rows is None else sorted(keep_rows)}"
            " (generated, do not edit)"]
    for name in order:
        text.append(subs[name][0])
        text += subs[name][1]
        text.append(".ends")
    path.write_text("\n".join(text) + "\n")
    return flat_counts(subs, top)


def flat_counts(subs, top):
    """Return flattened counts of MOSFETs, resistors and capacitors under 'top'."""
    memo = {}

    def walk(name):
        if name not in memo:
            counts = [0, 0, 0]
            for line in subs[name][1]:
                tokens = line.split()
                kind = tokens[0][0]
                if kind == "X" and tokens[-1] in subs:
                    counts = [a + b for a, b in zip(counts, walk(tokens[-1]))]
                elif kind == "X":
                    counts[0] += 1
                elif kind == "R":
                    counts[1] += 1
                elif kind == "C":
                    counts[2] += 1
            memo[name] = counts
        return memo[name]

    mos, res, cap = walk(top)
    return {"mos": mos, "res": res, "cap": cap}


# --------------------------------------------------------------------------
# Stimulus
# --------------------------------------------------------------------------

def load_stimulus(path):
    data = json.loads(Path(path).read_text())
    for key in ("period_ns", "first_edge_ns", "input_delay_ns", "capture_ns", "cycles"):
        if key not in data:
            sys.exit(f"error: {path}: missing '{key}'")
    return data


def macro_word(stim, cycle, width):
    """Return the word that a cycle writes, repeated across the macro width.

    The stimulus gives words of stim["width"] bits (the macro width if it
    has none); a wider macro gets the word repeated in each slice, so that
    every A_DIN and A_DOUT bit changes with the pattern."""
    slice_bits = stim.get("width", width)
    data = int(cycle.get("data", "0"), 0)
    if width % slice_bits or data >> slice_bits:
        sys.exit(f"error: word {data:#x} of {slice_bits} bits does not fit a {width}-bit macro")
    return sum(data << (slice_bits * k) for k in range(width // slice_bits))


def expected_reads(stim, words, width):
    """Return (cycle index, edge time, address, expected word) of every read."""
    mem = {}
    reads = []
    period = stim["period_ns"]
    for index, cycle in enumerate(stim["cycles"]):
        edge = stim["first_edge_ns"] + index * period
        op = cycle["op"]
        addr = int(cycle.get("addr", "0"), 0)
        if not 0 <= addr < words:
            sys.exit(f"error: cycle {index}: address {addr} out of range")
        if op == "write":
            mem[addr] = macro_word(stim, cycle, width)
        elif op == "read":
            if addr not in mem:
                sys.exit(f"error: cycle {index}: read of address {addr:#x}, which no earlier cycle wrote")
            reads.append((index, edge, addr, mem[addr]))
        elif op != "idle":
            sys.exit(f"error: cycle {index}: unknown operation {op}")
    return reads


def pwl(points):
    """Return a PWL source body from (time in ns, value) steps."""
    return "pwl(" + " ".join(f"{t:.4f}n {v:.4g}" for t, v in points) + ")"


def step_wave(initial, changes, vdd, rise):
    """Points of a logic wave that starts at 'initial' and changes at the given times."""
    points = [(0.0, vdd * initial)]
    level = initial
    for t, value in changes:
        if value == level:
            continue
        points.append((t, vdd * level))
        points.append((t + rise, vdd * value))
        level = value
    return points


def write_deck(args, corner, info, netlist, stim, words, addr_bits, width):
    lib_section, vdd, temp = CORNERS[corner]
    pdk = pdk_dir()
    period = stim["period_ns"]
    first = stim["first_edge_ns"]
    delay = stim["input_delay_ns"]
    rise = stim.get("transition_ns", 0.1)
    cycles = stim["cycles"]
    n = len(cycles)
    reads = expected_reads(stim, words, width)
    last_read_edge = reads[-1][1]
    stop = last_read_edge + period + stim["capture_ns"] + 0.5

    # Control and data inputs: cycle k's values are applied 'delay' ns after
    # edge k-1 (edge -1 for the first cycle) and held until 'delay' ns after edge k.
    def change_times(fn):
        changes = []
        for k, cycle in enumerate(cycles):
            t = first + (k - 1) * period + delay
            changes.append((max(t, stim.get("power_up_ns", 1.0) + 0.2), fn(cycle)))
        changes.append((first + (n - 1) * period + delay, fn({"op": "idle"})))
        return changes

    sources = []

    def source(name, node, initial, changes):
        sources.append(f"V{name} {node} 0 {pwl(step_wave(initial, changes, vdd, rise))}")

    men = lambda c: 1 if c["op"] in ("read", "write") else 0
    wen = lambda c: 1 if c["op"] == "write" else 0
    ren = lambda c: 1 if c["op"] == "read" else 0
    source("men", "a_men", 0, change_times(men))
    source("wen", "a_wen", 0, change_times(wen))
    source("ren", "a_ren", 0, change_times(ren))
    for bit in range(addr_bits):
        fn = lambda c, bit=bit: (int(c.get("addr", "0"), 0) >> bit) & 1 if c["op"] != "idle" else 0
        source(f"addr{bit}", f"addr{bit}", 0, change_times(fn))
    for bit in range(width):
        fn = lambda c, bit=bit: (macro_word(stim, c, width) >> bit) & 1 if c["op"] == "write" else 0
        source(f"din{bit}", f"din{bit}", 0, change_times(fn))

    # Clock: rising edges at first + k * period, 50 % duty cycle.
    clk = [(0.0, 0.0)]
    for k in range(n):
        edge = first + k * period
        clk += [(edge - rise / 2, 0.0), (edge + rise / 2, vdd),
                (edge + period / 2 - rise / 2, vdd), (edge + period / 2 + rise / 2, 0.0)]
    sources.append(f"Vclk a_clk 0 {pwl(clk)}")

    ramp = stim.get("power_up_ns", 1.0)
    port_map = {
        "vdd": "vdd", "vddarray": "vdd", "vss": "0",
        "a_clk": "a_clk", "a_men": "a_men", "a_wen": "a_wen", "a_ren": "a_ren",
        "a_dly": "vdd", "a_bist_en": "0", "a_bist_clk": "0", "a_bist_men": "0",
        "a_bist_wen": "0", "a_bist_ren": "0",
    }
    conn = []
    for port in info["ports"]:
        low = port.lower()
        base = low.split("[")[0]
        if low in port_map:
            conn.append(port_map[low])
        elif base in ("a_addr", "a_din", "a_dout"):
            # top-level nodes without brackets, which ngspice's front end reads as indexes
            conn.append(base[2:] + low.split("[")[1].rstrip("]"))
        elif base == "a_bm":
            conn.append("vdd")
        elif base in ("a_bist_addr", "a_bist_din", "a_bist_bm"):
            conn.append("0")
        else:
            sys.exit(f"error: no connection for port {port}")

    doutn = [f"dout{b}" for b in range(width)]
    tstep = args.tstep
    tmax = args.tmax
    deck = [
        f"* {args.macro}: read-cycle test at the {corner} corner ({lib_section}, {vdd} V, {temp} C)",
        "* generated by tests/sram_cycle/sram_cycle.py from the stimulus file; do not edit",
        f".lib {pdk}/libs.tech/ngspice/models/cornerMOSlv.lib {lib_section}",
        f".include {netlist}",
        f".temp {temp}",
        f".option klu method={args.method} reltol={args.reltol} abstol=1e-10 vntol=1e-5 chgtol=1e-15",
        ".option noinit",
        f"Vdd vdd 0 pwl(0 0 {ramp}n {vdd})",
        *sources,
        "Xsram " + " ".join(conn) + f" {args.macro}",
        *[f"Cl{b} dout{b} 0 {args.load_ff}f" for b in range(width)],
        ".save v(a_clk) " + " ".join(f"v({d})" for d in doutn) + "".join(f" v({n})" for n in args.save_nodes),
        f".tran {tstep}n {stop:.3f}n 0 {tmax}n uic",
        ".control",
        "set wr_singlescale",
        "set wr_vecnames",
        "option numdgt=7",
    ]
    # Write the results after each capture point, so that a run cut short
    # still shows the reads it got through.
    wr = "wrdata result.txt v(a_clk) " + " ".join(f"v({d})" for d in doutn)
    for k, (_, edge, _, _) in enumerate(reads):
        t_part = edge + period + stim["capture_ns"] + 0.2
        if t_part >= stop:
            break
        deck += [f"stop when time > {t_part:.3f}n", "run" if k == 0 else "resume", wr,
                 f"echo partial results written at {t_part:.3f} ns", "shell date", "delete all"]
    deck += [
        "resume" if any(l == "run" for l in deck) else "run",
        wr,
        *(["write nodes.raw"] if args.save_nodes else []),
        "echo all results written",
        "rusage everything",
        ".endc",
        ".end",
    ]
    return "\n".join(deck) + "\n", reads, stop


def cmd_deck(args):
    pdk = pdk_dir()
    cdl = pdk / "libs.ref/sg13g2_sram/cdl" / f"{args.macro}.cdl"
    if not cdl.is_file():
        sys.exit(f"error: {cdl} does not exist")
    m = re.match(r"RM_IHPSG13_1P_(\d+)x(\d+)_", args.macro)
    if not m:
        sys.exit(f"error: cannot read words and width from {args.macro}")
    words, width = int(m.group(1)), int(m.group(2))
    addr_bits = (words - 1).bit_length()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    tag = ("_wire" if args.wire_load else "") + (f"x{args.wire_scale:g}" if args.wire_scale != 1.0 else "") + \
        ("" if args.keep_rows is None else "_rows" + "-".join(map(str, sorted(args.keep_rows))))
    netlist = build / f"{args.macro}{tag}.sp"
    info = convert_cdl(cdl, args.macro, netlist, args.rsh_lvsres)
    print(f"netlist: {netlist}: {info['mos']} MOSFETs, {info['res']} resistors after flattening")
    if args.wire_scale != 1.0 and not args.wire_load:
        sys.exit("error: --wire-scale needs --wire-load")
    wires = wire_estimate(pdk, args.macro) if args.wire_load else None
    if wires and args.wire_scale != 1.0:
        wires["scale"] = args.wire_scale
        for key in ("bl_ohm", "bl_ff", "wl_ohm", "wl_ff"):
            wires[key] *= args.wire_scale
        print(f"wire load scaled by {args.wire_scale}")
    if wires:
        print(f"wire load: bit line {wires['bit_line_um']:.2f} um of {wires['bit_line_layer']} over "
              f"{wires['rows']} rows, {wires['bl_ohm']:.3g} ohm and {wires['bl_ff']:.3g} fF per cell; "
              f"word line {wires['word_line_um']:.2f} um of {wires['word_line_layer']} over "
              f"{wires['columns']} columns, {wires['wl_ohm']:.3g} ohm and {wires['wl_ff']:.3g} fF per cell")
    if wires or args.keep_rows is not None:
        counts = arrange_array(netlist, args.macro, wires, args.keep_rows, args.cut_cap_ff)
        info.update(counts)
        print(f"netlist with array options: {counts['mos']} MOSFETs, {counts['res']} resistors, "
              f"{counts['cap']} capacitors after flattening")
    stim = load_stimulus(args.stimulus)
    for corner in args.corners:
        folder = build / (corner + args.suffix)
        folder.mkdir(parents=True, exist_ok=True)
        text, reads, stop = write_deck(args, corner, info, netlist.resolve(), stim, words, addr_bits, width)
        (folder / "deck.cir").write_text(text)
        spiceinit = pdk / "libs.tech/ngspice/.spiceinit"
        (folder / ".spiceinit").write_text(spiceinit.read_text())
        meta = {
            "macro": args.macro, "corner": corner, "model": CORNERS[corner][0],
            "vdd": CORNERS[corner][1], "temp": CORNERS[corner][2],
            "width": width, "period_ns": stim["period_ns"], "capture_ns": stim["capture_ns"],
            "stop_ns": stop, "reads": [{"cycle": c, "edge_ns": e, "addr": a, "word": w} for c, e, a, w in reads],
            "settings": {"tstep_ns": args.tstep, "tmax_ns": args.tmax, "method": args.method,
                         "reltol": args.reltol, "load_ff": args.load_ff, "rsh_lvsres": args.rsh_lvsres,
                         "wire_load": wires, "keep_rows": args.keep_rows, "cut_cap_ff": args.cut_cap_ff,
                         "mosfets": info["mos"]},
        }
        (folder / "expect.json").write_text(json.dumps(meta, indent=1) + "\n")
        print(f"deck: {folder / 'deck.cir'}: {len(reads)} reads, stop at {stop:.2f} ns")


def cmd_cellcap(args):
    """Measure with ngspice the bit-line capacitance of one bit cell whose
    word line is off: both bit lines fall from the supply by 0.2 V in 1 ns
    and C = I / (dV/dt), less the leakage current before the ramp."""
    import subprocess
    pdk = pdk_dir()
    cdl = pdk / "libs.ref/sg13g2_sram/cdl" / f"{args.macro}.cdl"
    if not cdl.is_file():
        sys.exit(f"error: {cdl} does not exist")
    folder = Path(args.build) / f"cellcap_{args.corner}"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{args.macro}.sp"
    convert_cdl(cdl, args.macro, netlist, args.rsh_lvsres)
    _, subs = split_subckts(netlist.read_text())
    cell = find_subckt(subs, r"_1P_BITKIT_CELL$")
    lib_section, vdd, temp = CORNERS[args.corner]
    low = vdd - 0.2
    deck = [
        f"* bit-line capacitance of {cell} with its word line off ({args.corner}); generated by sram_cycle.py",
        f".lib {pdk}/libs.tech/ngspice/models/cornerMOSlv.lib {lib_section}",
        f".include {netlist.resolve()}",
        f".temp {temp}",
        f"Vdd vdd 0 {vdd}",
        "Vwl wl 0 0",
        f"Vbt bt 0 pwl(0 {vdd} 2n {vdd} 3n {low})",
        f"Vbc bc 0 pwl(0 {vdd} 2n {vdd} 3n {low})",
        f"X1 bc bc bt bt wl vdd 0 wl vdd 0 {cell}",
        f".nodeset v(x1.nt)=0 v(x1.nc)={vdd}",
        ".tran 1p 3n",
        ".meas tran bt_leak avg i(vbt) from=1.5n to=1.9n",
        ".meas tran bt_ramp avg i(vbt) from=2.3n to=2.9n",
        ".meas tran bc_leak avg i(vbc) from=1.5n to=1.9n",
        ".meas tran bc_ramp avg i(vbc) from=2.3n to=2.9n",
        ".end",
    ]
    (folder / "cellcap.cir").write_text("\n".join(deck) + "\n")
    (folder / ".spiceinit").write_text((pdk / "libs.tech/ngspice/.spiceinit").read_text())
    ngspice = os.environ.get("NGSPICE", "/usr/local/bin/ngspice")
    env = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    run = subprocess.run([ngspice, "-b", "cellcap.cir"], cwd=folder, env=env, capture_output=True, text=True)
    (folder / "ngspice.log").write_text(run.stdout + run.stderr)
    values = {}
    for line in run.stdout.splitlines():
        m = re.match(r"^(bt|bc)_(leak|ramp)\s*=\s*(\S+)", line.strip())
        if m:
            values[(m.group(1), m.group(2))] = float(m.group(3))
    if run.returncode != 0 or len(values) != 4:
        sys.exit(f"error: ngspice exit {run.returncode}, measurements {values}; see {folder / 'ngspice.log'}")
    slope = 0.2 / 1e-9
    caps = {bl: abs(values[(bl, "ramp")] - values[(bl, "leak")]) / slope * 1e15 for bl in ("bt", "bc")}
    for bl, name in (("bt", "BLT"), ("bc", "BLC")):
        print(f"{cell} at {args.corner}: {name} {caps[bl]:.4f} fF (leakage {values[(bl, 'leak')] * 1e12:.3g} pA)")
    print(f"cut-cap-ff {max(caps.values()):.4f}")
    return 0


# --------------------------------------------------------------------------
# Result check
# --------------------------------------------------------------------------

def read_result(path, width):
    """Read wrdata output: one time column, then v(a_clk) and the A_DOUT bits."""
    rows = []
    if not Path(path).is_file():
        sys.exit(f"error: {path} does not exist: the simulation did not run or wrote nothing")
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != 2 + width:
            sys.exit(f"error: {path}: header has {len(header)} columns, expected {2 + width}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 2 + width:
                sys.exit(f"error: {path}:{number}: {len(fields)} columns, expected {2 + width}")
            rows.append([float(f) for f in fields])
    if len(rows) < 10:
        sys.exit(f"error: {path}: only {len(rows)} time points")
    return rows


def value_at(rows, col, t):
    lo, hi = 0, len(rows) - 1
    if not rows[lo][0] <= t <= rows[hi][0]:
        return None
    while hi - lo > 1:
        mid = (lo + hi) // 2
        if rows[mid][0] <= t:
            lo = mid
        else:
            hi = mid
    t0, t1 = rows[lo][0], rows[hi][0]
    v0, v1 = rows[lo][col], rows[hi][col]
    return v0 if t1 == t0 else v0 + (v1 - v0) * (t - t0) / (t1 - t0)


def last_crossing(rows, col, level, t_from, t_to):
    """Time of the last crossing of 'level' in [t_from, t_to], or None."""
    found = None
    for i in range(1, len(rows)):
        t0, t1 = rows[i - 1][0], rows[i][0]
        if t1 < t_from or t0 > t_to:
            continue
        v0, v1 = rows[i - 1][col], rows[i][col]
        if (v0 - level) * (v1 - level) < 0 or (v1 == level and v0 != level):
            t = t0 + (level - v0) * (t1 - t0) / (v1 - v0)
            if t_from <= t <= t_to:
                found = t
    return found


def first_crossing(rows, col, level, t_from, t_to, rising):
    for i in range(1, len(rows)):
        t0, t1 = rows[i - 1][0], rows[i][0]
        if t1 < t_from or t0 > t_to:
            continue
        v0, v1 = rows[i - 1][col], rows[i][col]
        if (rising and v0 < level <= v1) or (not rising and v0 > level >= v1):
            return t0 + (level - v0) * (t1 - t0) / (v1 - v0)
    return None


def cmd_check(args):
    folder = Path(args.folder)
    meta = json.loads((folder / "expect.json").read_text())
    if args.expect:
        meta = json.loads(Path(args.expect).read_text())
    width, vdd = meta["width"], meta["vdd"]
    rows = read_result(folder / "result.txt", width)
    period = meta["period_ns"] * 1e-9
    capture = meta["capture_ns"] * 1e-9
    half = vdd / 2
    failures = 0
    lines = [f"{meta['macro']} at {meta['corner']} ({meta['model']}, {vdd} V, {meta['temp']} C), "
             f"period {meta['period_ns']} ns, capture at edge + {meta['period_ns']} + {meta['capture_ns']} ns"]
    for read in meta["reads"]:
        edge_nom = read["edge_ns"] * 1e-9
        edge = first_crossing(rows, 1, half, edge_nom - 0.3e-9, edge_nom + 0.3e-9, True)
        if edge is None and edge_nom + period + capture > rows[-1][0]:
            edge = edge_nom  # past the simulated span: reported as not run below
        elif edge is None:
            sys.exit(f"error: no A_CLK rise near {read['edge_ns']} ns")
        t_cap = edge + period + capture
        if value_at(rows, 1, t_cap) is None:
            failures += 1
            lines.append(f"  NOT RUN cycle {read['cycle']}: read {read['addr']:#05x} at {edge * 1e9:.3f} ns: "
                         f"capture point {t_cap * 1e9:.3f} ns is past the simulated span "
                         f"(end {rows[-1][0] * 1e9:.3f} ns)")
            continue
        bits = []
        worst = 0.0
        for b in range(width):
            v = value_at(rows, 2 + b, t_cap)
            if abs(v - half) < 0.3 * vdd:
                bits.append(None)  # neither level: a failure
            else:
                bits.append(1 if v > half else 0)
        word = sum((bit or 0) << b for b, bit in enumerate(bits))
        undecided = [b for b, bit in enumerate(bits) if bit is None]
        ok = not undecided and word == read["word"]
        # Access time: from A_CLK 50 % to the last 50 % crossing of any
        # A_DOUT bit before the capture point.
        worst_bit = None
        for b in range(width):
            t = last_crossing(rows, 2 + b, half, edge, t_cap)
            if t is not None and t - edge > worst:
                worst, worst_bit = t - edge, b
        state = "PASS" if ok else "FAIL"
        if not ok:
            failures += 1
        note = f", bits {undecided} between levels" if undecided else ""
        lines.append(f"  {state} cycle {read['cycle']}: read {read['addr']:#05x} at {edge * 1e9:.3f} ns, "
                     f"expected {read['word']:#06x}, got {word:#06x}{note} at {t_cap * 1e9:.3f} ns; "
                     f"access (last A_DOUT bit at 50 %, bit {worst_bit}) {worst * 1e9:.3f} ns, "
                     f"to the next edge {(period - worst) * 1e9:+.3f} ns, "
                     f"to the capture point {(period + capture - worst) * 1e9:+.3f} ns" if worst else
                     f"  {state} cycle {read['cycle']}: read {read['addr']:#05x} at {edge * 1e9:.3f} ns, "
                     f"expected {read['word']:#06x}, got {word:#06x}{note} at {t_cap * 1e9:.3f} ns; "
                     f"no A_DOUT bit changed after the edge")
    lines.append(f"{len(meta['reads']) - failures} passed, {failures} failed")
    print("\n".join(lines))
    return 1 if failures else 0


def read_raw(path):
    """Return (names, rows) of an ngspice binary raw file of real vectors."""
    names, nvar, npts = [], None, None
    with open(path, "rb") as handle:
        while True:
            line = handle.readline().decode("latin-1")
            if not line:
                sys.exit(f"error: {path}: no binary data section")
            if line.startswith("No. Variables:"):
                nvar = int(line.split(":")[1])
            elif line.startswith("No. Points:"):
                npts = int(line.split(":")[1])
            elif line.startswith("Variables:"):
                names = [handle.readline().decode("latin-1").split()[1] for _ in range(nvar)]
            elif line.startswith("Binary:"):
                break
        import array
        data = array.array("d")
        data.frombytes(handle.read())
    if not nvar or len(data) != nvar * npts:
        sys.exit(f"error: {path}: {len(data)} values, expected {nvar} x {npts}")
    rows = [data[i * nvar:(i + 1) * nvar].tolist() for i in range(npts)]
    return names, rows


def cmd_sense(args):
    """Report, for each read, the differential of a node pair (the sense
    amplifier's inputs) at the 50 % rise of its enable after the read's edge."""
    folder = Path(args.folder)
    meta = json.loads((folder / "expect.json").read_text())
    names, rows = read_raw(folder / "nodes.raw")
    cols = {}
    for node in [args.enable] + args.pair:
        key = f"v({node})"
        if key not in names:
            sys.exit(f"error: {folder / 'nodes.raw'} has no vector {key}")
        cols[node] = names.index(key)
    half = meta["vdd"] / 2
    lines = [f"{meta['macro']} at {meta['corner']}: differential {args.pair[0]} - {args.pair[1]} "
             f"at the 50 % rise of {args.enable}"]
    failures = 0
    for read in meta["reads"]:
        edge = read["edge_ns"] * 1e-9
        t = first_crossing(rows, cols[args.enable], half, edge, edge + meta["period_ns"] * 1e-9, True)
        if t is None:
            failures += 1
            lines.append(f"  cycle {read['cycle']}: no rise of {args.enable} within the period")
            continue
        diff = value_at(rows, cols[args.pair[0]], t) - value_at(rows, cols[args.pair[1]], t)
        lines.append(f"  cycle {read['cycle']}: read {read['addr']:#05x}: enable at edge + {(t - edge) * 1e9:.3f} ns, "
                     f"differential {diff * 1e3:+.1f} mV")
    print("\n".join(lines))
    return 1 if failures else 0


def synthetic_result(meta, path, access_ns, flip=None, mid=None, end_ns=None):
    """Write a result file of ideal waveforms: each read word appears access_ns
    after its edge. 'flip' = (read index, bit) inverts one bit of one word,
    'mid' = (read index, bit) leaves one bit at half supply, 'end_ns' cuts the span."""
    width, vdd = meta["width"], meta["vdd"]
    period = meta["period_ns"]
    step = 0.01
    end = end_ns if end_ns is not None else meta["stop_ns"]
    events = []
    for i, read in enumerate(meta["reads"]):
        word = read["word"]
        if flip and flip[0] == i:
            word ^= 1 << flip[1]
        events.append((read["edge_ns"] + access_ns, word, mid[1] if mid and mid[0] == i else None))
    with open(path, "w") as handle:
        handle.write("time v(a_clk) " + " ".join(f"v(dout{b})" for b in range(width)) + "\n")
        n = int(end / step)
        for k in range(n + 1):
            t = k * step
            phase = (t - meta["reads"][0]["edge_ns"]) % period
            clk = vdd if phase < period / 2 else 0.0
            word, half_bit = 0, None
            for t_ev, w, hb in events:
                if t >= t_ev:
                    word, half_bit = w, hb
            bits = [vdd if (word >> b) & 1 else 0.0 for b in range(width)]
            if half_bit is not None:
                bits[half_bit] = vdd / 2
            handle.write(f"{t * 1e-9:.7e} {clk:.4g} " + " ".join(f"{v:.4g}" for v in bits) + "\n")


def cmd_selftest(args):
    """Run the check on ideal waveforms made from a deck's expect.json: a
    correct one must pass, and a wrong bit, an undecided bit and a cut-short
    span must each fail."""
    import contextlib
    import io
    import tempfile
    meta = json.loads((Path(args.folder) / "expect.json").read_text())
    cases = [("correct words", {}, 0),
             ("one wrong bit", {"flip": (1, 5)}, 1),
             ("one bit at half supply", {"mid": (2, 9)}, 1),
             ("span ends before the last capture point", {"end_ns": meta["stop_ns"] - 2.0}, 1),
             ("word later than the capture point", {"access_ns": meta["period_ns"] + meta["capture_ns"] + 0.2}, 1)]
    bad = 0
    for name, kw, want in cases:
        with tempfile.TemporaryDirectory() as tmp:
            (Path(tmp) / "expect.json").write_text(json.dumps(meta))
            access = kw.pop("access_ns", 4.0)
            synthetic_result(meta, Path(tmp) / "result.txt", access, **kw)
            out = io.StringIO()
            with contextlib.redirect_stdout(out):
                rc = cmd_check(argparse.Namespace(folder=tmp, expect=None))
            ok = (rc != 0) == bool(want)
            bad += not ok
            print(f"{'PASS' if ok else 'FAIL'} selftest '{name}': check returned {rc}, "
                  f"{'expected a failure' if want else 'expected a pass'}")
            if not ok:
                print(out.getvalue())
    print(f"{len(cases) - bad} passed, {bad} failed")
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="cmd", required=True)
    p = sub.add_parser("deck", help="write the netlist and the decks")
    p.add_argument("--macro", default="RM_IHPSG13_1P_512x16_c2_bm_bist")
    p.add_argument("--stimulus", default=str(HERE / "stimulus.json"))
    p.add_argument("--build", default="build/sram_cycle")
    p.add_argument("--corners", nargs="+", default=["slow", "typ"], choices=sorted(CORNERS))
    p.add_argument("--suffix", default="", help="added to each corner's folder name")
    p.add_argument("--tstep", type=float, default=0.01, help="print step in ns")
    p.add_argument("--tmax", type=float, default=0.1, help="largest time step in ns")
    p.add_argument("--method", default="gear")
    p.add_argument("--reltol", default="1e-3")
    p.add_argument("--load-ff", type=float, default=10.0, help="load on each A_DOUT bit in fF")
    p.add_argument("--rsh-lvsres", type=float, default=0.1,
                   help="sheet resistance in ohm for the LVS-only metal resistors")
    p.add_argument("--wire-load", action="store_true",
                   help="add the estimated bit-line and word-line wiring to every bit cell")
    p.add_argument("--save-nodes", nargs="+", default=[],
                   help="macro nodes (e.g. xsram.xcolctrl[0].a_sae) to save in nodes.raw")
    p.add_argument("--wire-scale", type=float, default=1.0,
                   help="factor on the estimated wire resistance and capacitance (sensitivity runs)")
    p.add_argument("--keep-rows", type=int, nargs="*",
                   help="matrix rows whose bit cells are simulated; the others become load cells")
    p.add_argument("--cut-cap-ff", type=float,
                   help="bit-line capacitance in fF of one bit cell of a cut row (see cellcap)")
    p = sub.add_parser("cellcap", help="measure the bit-line capacitance of a bit cell with its word line off")
    p.add_argument("--macro", default="RM_IHPSG13_1P_512x16_c2_bm_bist")
    p.add_argument("--build", default="build/sram_cycle")
    p.add_argument("--corner", default="slow", choices=sorted(CORNERS))
    p.add_argument("--rsh-lvsres", type=float, default=0.1)
    p = sub.add_parser("sense", help="report the sense amplifier's input differential from nodes.raw")
    p.add_argument("folder")
    p.add_argument("--enable", default="xsram.xcolctrl[0].a_sae")
    p.add_argument("--pair", nargs=2, default=["xsram.xcolctrl[0].a_blt_sel", "xsram.xcolctrl[0].a_blc_sel"])
    p = sub.add_parser("check", help="check the results of one corner")
    p.add_argument("folder")
    p.add_argument("--expect", help="use another expectation file (to see the check fail)")
    p = sub.add_parser("selftest", help="show that the check fails on wrong waveforms")
    p.add_argument("folder", help="a deck folder (for its expect.json)")
    args = parser.parse_args()
    if args.cmd == "deck":
        cmd_deck(args)
        return 0
    if args.cmd == "sense":
        return cmd_sense(args)
    if args.cmd == "cellcap":
        return cmd_cellcap(args)
    if args.cmd == "selftest":
        return cmd_selftest(args)
    return cmd_check(args)


if __name__ == "__main__":
    sys.exit(main())
