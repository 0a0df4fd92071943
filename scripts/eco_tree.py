#!/usr/bin/env python3
# ============================================================================
# eco_tree.py
# Patched copy of the sources for one ECO
# ============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "model", "tb", "tests/cases", "design.json"]


def prefix(folder, path):
    return str(Path(folder) / path)


def main():
    parser = argparse.ArgumentParser(description="copy the sources and apply an ECO's patches")
    parser.add_argument("--patches", required=True, help="folder of *.patch files, applied in name order")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    args = parser.parse_args()

    patches = sorted(Path(args.patches).glob("*.patch"))
    if not patches:
        sys.exit(f"eco tree: no patch in {args.patches}")

    # The copy is built beside its folder and moved in file by file, so that
    # a file whose content is unchanged keeps its date and make does not
    # redo what depends on it.
    final = Path(args.out)
    out = final.with_name(final.name + ".new")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, out / name)

    # Patches are made with diff -ruN a b, from the project's root
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        if result.returncode != 0 or list(out.rglob("*.rej")):
            sys.exit(f"eco tree: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"eco tree: applied {patch}")

    # The copy's design description names files from the project's root
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = [prefix(final, f) for f in design["files"]]
    design["bench"]["files"] = [prefix(final, f) for f in design["bench"]["files"]]
    design["bench"]["data"] = [prefix(final, f) for f in design["bench"].get("data", [])]
    if design.get("model"):
        design["model"] = prefix(final, design["model"])
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    kept = 0
    built = {path.relative_to(out) for path in out.rglob("*") if path.is_file()}
    if final.exists():
        for path in [p for p in final.rglob("*") if p.is_file()]:
            if path.relative_to(final) not in built:
                path.unlink()
    for relative in sorted(built):
        target = final / relative
        if target.is_file() and target.read_bytes() == (out / relative).read_bytes():
            kept += 1
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(out / relative, target)
        target.touch()
    shutil.rmtree(out)
    (final / "design.json").touch()
    print(f"eco tree: {final} holds {len(design['files'])} RTL files, {kept} of {len(built)} files unchanged")


if __name__ == "__main__":
    main()
