#!/usr/bin/env python3
"""Transistor-level read-cycle check of an IHP SG13G2 single-port SRAM macro.

Subcommands:
  deck   convert the kit's CDL netlist for ngspice and write the test decks
  check  read the ngspice results, check every read word at the capture
         point and report the access time of each read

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
# Stimulus
# --------------------------------------------------------------------------

def load_stimulus(path):
    data = json.loads(Path(path).read_text())
    for key in ("period_ns", "first_edge_ns", "input_delay_ns", "capture_ns", "cycles"):
        if key not in data:
            sys.exit(f"error: {path}: missing '{key}'")
    return data


def expected_reads(stim, words, width):
    """Return (cycle index, edge time, address, expected word) of every read."""
    mem = {}
    reads = []
    mask = (1 << width) - 1
    period = stim["period_ns"]
    for index, cycle in enumerate(stim["cycles"]):
        edge = stim["first_edge_ns"] + index * period
        op = cycle["op"]
        addr = int(cycle.get("addr", "0"), 0)
        if not 0 <= addr < words:
            sys.exit(f"error: cycle {index}: address {addr} out of range")
        if op == "write":
            mem[addr] = int(cycle["data"], 0) & mask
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
        fn = lambda c, bit=bit: (int(c.get("data", "0"), 0) >> bit) & 1 if c["op"] == "write" else 0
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
        ".save v(a_clk) " + " ".join(f"v({d})" for d in doutn),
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
    netlist = build / f"{args.macro}.sp"
    info = convert_cdl(cdl, args.macro, netlist, args.rsh_lvsres)
    print(f"netlist: {netlist}: {info['mos']} MOSFETs, {info['res']} resistors after flattening")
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
                         "reltol": args.reltol, "load_ff": args.load_ff, "rsh_lvsres": args.rsh_lvsres},
        }
        (folder / "expect.json").write_text(json.dumps(meta, indent=1) + "\n")
        print(f"deck: {folder / 'deck.cir'}: {len(reads)} reads, stop at {stop:.2f} ns")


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
        for b in range(width):
            t = last_crossing(rows, 2 + b, half, edge, t_cap)
            if t is not None:
                worst = max(worst, t - edge)
        state = "PASS" if ok else "FAIL"
        if not ok:
            failures += 1
        note = f", bits {undecided} between levels" if undecided else ""
        lines.append(f"  {state} cycle {read['cycle']}: read {read['addr']:#05x} at {edge * 1e9:.3f} ns, "
                     f"expected {read['word']:#06x}, got {word:#06x}{note} at {t_cap * 1e9:.3f} ns; "
                     f"access (last A_DOUT bit at 50 %) {worst * 1e9:.3f} ns" if worst else
                     f"  {state} cycle {read['cycle']}: read {read['addr']:#05x} at {edge * 1e9:.3f} ns, "
                     f"expected {read['word']:#06x}, got {word:#06x}{note} at {t_cap * 1e9:.3f} ns; "
                     f"no A_DOUT bit changed after the edge")
    lines.append(f"{len(meta['reads']) - failures} passed, {failures} failed")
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
    p = sub.add_parser("check", help="check the results of one corner")
    p.add_argument("folder")
    p.add_argument("--expect", help="use another expectation file (to see the check fail)")
    p = sub.add_parser("selftest", help="show that the check fails on wrong waveforms")
    p.add_argument("folder", help="a deck folder (for its expect.json)")
    args = parser.parse_args()
    if args.cmd == "deck":
        cmd_deck(args)
        return 0
    if args.cmd == "selftest":
        return cmd_selftest(args)
    return cmd_check(args)


if __name__ == "__main__":
    sys.exit(main())
