#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys

SKIPPED = shutil.ignore_patterns("__pycache__", "*.pyc")
CASES = pathlib.Path("tests/cases")


class CopyError(Exception):
    pass


def digest(root):
    total = hashlib.sha256()
    for path in sorted(root.rglob("*")):
        if path.is_file() and "__pycache__" not in path.parts and path.suffix != ".pyc":
            total.update(str(path.relative_to(root)).encode() + b"\0")
            total.update(path.read_bytes())
    return total.hexdigest()


def patched_files(patch):
    """Files that a patch for -p1 names, as paths below the project's root."""
    files = set()
    for line in patch.read_text(errors="replace").splitlines():
        if not line.startswith(("--- ", "+++ ")):
            continue
        name = line[4:].split("\t")[0].strip()
        if name == "/dev/null":
            continue
        parts = name.split("/", 1)
        if len(parts) != 2 or not parts[1]:
            raise CopyError(f"{patch}: '{name}' has no leading folder to strip")
        files.add(parts[1])
    if not files:
        raise CopyError(f"{patch} names no file")
    return files


def copy_sources(sources, work):
    for source in sources:
        path = pathlib.Path(source)
        if path.is_dir():
            shutil.copytree(path, work / path, ignore=SKIPPED)
        elif path.is_file():
            (work / path).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, work / path)
        else:
            raise CopyError(f"{source} not found")


def apply_patch(patch, work, sources):
    outside = sorted(name for name in patched_files(patch)
                     if not any(name == top or name.startswith(top + "/") for top in sources))
    if outside:
        raise CopyError(f"{patch} changes files that the copy does not hold: {', '.join(outside)}")
    # Offsets are taken, fuzz is not, and a patch that looks applied or reversed fails.
    command = ["patch", "-p1", "--fuzz=0", "--forward", "--force", "--no-backup-if-mismatch",
               "-d", str(work), "-i", str(patch.resolve())]
    result = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    for line in result.stdout.splitlines():
        print(f"    {line}")
    if result.returncode != 0:
        raise CopyError(f"{patch} does not apply (patch exited with {result.returncode}, rejects in {work})")
    rejects = sorted(str(path) for path in work.rglob("*") if path.suffix in (".rej", ".orig"))
    if rejects:
        raise CopyError(f"{patch} left {', '.join(rejects)}")


def make_cases(work, write):
    command = [sys.executable, "model/make_cases.py"] + ([] if write else ["--check"])
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        print(f"    {line}")
    if result.returncode != 0:
        what = "writing" if write else "checking"
        raise CopyError(f"{what} the cases with the copy's model failed (exit {result.returncode})")


def moved(work, output, path):
    if not (work / path).exists():
        raise CopyError(f"the copy's design.json names {path}, which the copy does not hold")
    return os.path.join(output, path)


def relocate_design(work, output):
    """Point every source that the copy holds into it, so that the sign-off reads the patched files."""
    design_path = work / "design.json"
    design = json.loads(design_path.read_text())
    for key in ("files", "inc"):
        design[key] = [moved(work, output, path) for path in design.get(key) or []]
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        bench[key] = [moved(work, output, path) for path in bench.get(key) or []]
    # the bench reads its cases from tests/cases unless told otherwise
    cases = f"+cases={moved(work, output, CASES)}"
    bench["plusargs"] = [f"{plusargs} {cases}" for plusargs in bench.get("plusargs") or []]
    if design.get("model"):
        design["model"] = moved(work, output, design["model"])
    flow = design.get("flow") or {}
    flow["sdc"] = [moved(work, output, path) for path in flow.get("sdc") or []]
    design_path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="A copy of the design's sources with the change patches applied.")
    parser.add_argument("--output", required=True, help="folder of the copy, relative to the project's root")
    parser.add_argument("--patch", action="append", default=[], help="patch for -p1, applied in the order given")
    parser.add_argument("sources", nargs="+", help="folders and files to copy")
    args = parser.parse_args()

    output = pathlib.Path(args.output)
    work = output.with_name(output.name + ".new")
    try:
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        copy_sources(args.sources, work)

        for patch in args.patch:
            print(f"applying {patch}")
            apply_patch(pathlib.Path(patch), work, args.sources)

        # the cases are the model's output, so a changed model writes them anew
        if digest(work / "model") != digest(pathlib.Path("model")):
            print("the patches change the model: writing the cases anew")
            make_cases(work, write=True)
        make_cases(work, write=False)

        relocate_design(work, args.output)
        if output.exists():
            shutil.rmtree(output)
        work.rename(output)
    except (CopyError, OSError, ValueError) as error:
        print(f"patched copy: ERROR: {error}")
        return 1

    print(f"patched copy in {output}: {len(args.patch)} patches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
