"""Rewrite a design description of a patched copy of the sources (design.json,
or the one named) so that the RTL, the bench, its cases, the specification and
the model are read from the copy, and each bench run reads its case from the
copy; paths stay relative to the project's root, from which the sign-off
command runs the bench.

    python3 eco/design_json.py COPY [NAME]
"""
import json
import sys


def main():
    copy = sys.argv[1].rstrip("/")
    name = sys.argv[2] if len(sys.argv) > 2 else "design.json"
    path = f"{copy}/{name}"
    with open(path) as handle:
        design = json.load(handle)

    def into(paths):
        return [f"{copy}/{name}" for name in paths]

    design["files"] = into(design["files"])
    design["inc"] = into(design["inc"])
    design["spec"] = f"{copy}/{design['spec']}"
    design["model"] = f"{copy}/{design['model']}"
    bench = design["bench"]
    bench["files"] = into(bench["files"])
    bench["inc"] = into(bench["inc"])
    bench["data"] = into(bench["data"])
    runs = []
    for run in bench["plusargs"]:
        names = [word[len("+test="):] for word in run.split() if word.startswith("+test=")]
        if len(names) != 1:
            sys.exit(f"design_json.py: bench run '{run}' of {name} names no single +test")
        runs.append(f"{run} +casedir={copy}/tests/cases/{names[0]}")
    bench["plusargs"] = runs
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
