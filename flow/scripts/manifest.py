#!/usr/bin/env python3
# ============================================================================
# manifest.py  Manifest of the hand-off views
# ============================================================================

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"MANIFEST FAIL: {message}", flush=True)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def rows(files, root):
    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} missing or empty")
        shown = path.resolve().relative_to(root) if root else path.resolve()
        lines.append(f"{digest(path)}  {path.stat().st_size:>11}  {shown}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of the hand-off views.")
    parser.add_argument("--run", required=True, help="run that made the layouts, as in the run records")
    parser.add_argument("--root", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--source", nargs="+", default=[], help="layout files the views were made from")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    if not args.run.strip():
        fail("no run named: make handoff RUN=NUMBER")
    root = args.root.resolve()
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")

    lines = ["# Hand-off views of cooper-meq",
             f"commit   {commit}{' (with uncommitted changes)' if changed else ''}",
             f"run      {args.run}",
             f"written  {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
             "",
             "# Views, below the hand-off folder",
             f"{'sha256':<64}  {'bytes':>11}  file"]
    lines += rows(args.views, root)
    lines += ["", "# Layouts they were made from",
              f"{'sha256':<64}  {'bytes':>11}  file"]
    lines += rows(args.source, None)

    args.output.write_text("\n".join(lines) + "\n")
    print(f"manifest.py: {len(args.views)} views of run {args.run} at {commit[:7]} in {args.output}")


if __name__ == "__main__":
    main()
