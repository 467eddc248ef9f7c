import argparse
import json
import pathlib
import re


def netlist_without_outputs(text, top, ports):
    # The outputs become inner wires, so that their drivers stay in the copy.
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.MULTILINE)
    if start is None:
        raise SystemExit(f"equiv_job: no module {top} in the netlist")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:]

    for port in ports:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            raise SystemExit(f"equiv_job: the netlist has no port {port}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)

        # Only the first declaration after the header is the port's own.
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.MULTILINE)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            raise SystemExit(f"equiv_job: no output declaration of {port}")

    return text[:start.end()] + header + body


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # NETLIST COPY
    folder = pathlib.Path(arguments.folder)
    netlist = folder / "in" / "net.v"
    text = pathlib.Path(arguments.netlist).read_text()
    netlist.write_text(netlist_without_outputs(text, top, arguments.remove_port))

    # JOB
    reference = pathlib.Path(arguments.reference).relative_to(folder)
    boxes = reference.with_name(reference.name + ".boxes")
    stages = pathlib.Path(arguments.stages).relative_to(folder)
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (constant.split("=") for constant in arguments.constant))
    lines = [
        "input_paths:",
        f"  - {yaml_list([reference, boxes])}",
        f"  - {yaml_list([netlist.relative_to(folder), boxes])}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {yaml_list(arguments.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {yaml_list(clocks)}",
    ]

    # With two clocks eqcheck cannot judge pulses and crossings, which leaves
    # glitches on clocks and resets unchecked.
    if len(clocks) > 1:
        lines.append("control_rule: off")

    if constants:
        lines.append(f"constants: {{{constants}}}")

    lines += [
        f"hints: {yaml_list([stages])}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
