#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def moved(path, folder):
    return str(folder / path) if (folder / path).exists() else path


def main():
    parser = argparse.ArgumentParser(description="Point a copied design file at the patched sources beside it.")
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    path = args.folder / "design.json"
    design = json.loads(path.read_text())
    bench = design["bench"]
    for part in (design, bench):
        for key in ("files", "inc"):
            part[key] = [moved(name, args.folder) for name in part.get(key, [])]
    bench["data"] = [moved(name, args.folder) for name in bench["data"]]
    if design.get("model"):
        design["model"] = moved(design["model"], args.folder)
    missing = [name for name in design["files"] + bench["files"] if not Path(name).exists()]
    if missing:
        raise SystemExit("missing sources: " + ", ".join(missing))
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
