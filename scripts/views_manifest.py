#!/usr/bin/env python3
# Manifest of the hand-off views
import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List every view with its size and checksum.")
    parser.add_argument("folder", help="views folder")
    parser.add_argument("layout", help="routed database that the views were written from")
    parser.add_argument("stamp", help="input stamp of the final layout stage")
    args = parser.parse_args()

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if commit.returncode or not commit.stdout.strip():
        print(f"manifest: ERROR git describe failed: {commit.stderr.strip()}")
        sys.exit(1)
    for path in (args.layout, args.stamp):
        if not os.path.isfile(path):
            print(f"manifest: ERROR {path} is missing")
            sys.exit(1)

    # Check every view
    manifest = os.path.join(args.folder, "MANIFEST.txt")
    files = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(root, name)
            if path != manifest:
                files.append(os.path.relpath(path, args.folder))
    if not files:
        print(f"manifest: ERROR {args.folder} holds no views")
        sys.exit(1)
    built = datetime.datetime.fromtimestamp(os.path.getmtime(args.layout), datetime.timezone.utc)
    lines = [
        "irbis_cfr hand-off views",
        "",
        f"commit    {commit.stdout.strip()}",
        f"layout    {args.layout}, written {built:%Y-%m-%d %H:%M:%S} UTC",
        f"          sha256 {digest(args.layout)}",
        f"stamp     {args.stamp}, sha256 {digest(args.stamp)}",
        "",
        f"{'bytes':>12}  {'sha256':<64}  file",
    ]
    for name in sorted(files):
        path = os.path.join(args.folder, name)
        lines.append(f"{os.path.getsize(path):>12}  {digest(path)}  {name}")
    with open(manifest, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} views in {manifest}", flush=True)


if __name__ == "__main__":
    main()
