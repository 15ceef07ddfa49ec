#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def commit():
    """The commit that the work tree holds, with -dirty for any change, untracked files too."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the hand-off set")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)
    out = Path(args.out).resolve()
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.resolve() != out)
    if not files:
        print(f"FAULT {folder} holds no file")
        return 1
    try:
        built = commit()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAULT cannot read the commit: {error}")
        return 1
    lines = [f"# Written by scripts/handoff_manifest.py. Built from commit {built}.",
             "# bytes sha256 file"]
    lines += [f"{path.stat().st_size} {digest(path)} {path.relative_to(folder)}" for path in files]
    out.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files, {sum(path.stat().st_size for path in files)} bytes, commit {built}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
