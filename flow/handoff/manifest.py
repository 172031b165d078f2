import argparse
import hashlib
import os
import subprocess
import sys


def commit_of(repository):
    head = subprocess.run(["git", "-C", repository, "rev-parse", "HEAD"], check=True,
                          capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "-C", repository, "status", "--porcelain"], check=True,
                             capture_output=True, text=True).stdout.strip()
    return head + ("-dirty" if changes else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--repository", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+", metavar="PATH=CORNER:MODE",
                    help="MODE lists the modes that the file serves, joined by commas, or - for none")
args = parser.parse_args()

expected = {}
for item in args.files:
    path, separator, tag = item.partition("=")
    corner, colon, mode = tag.partition(":")
    if not separator or not path or not colon or corner not in ("SS", "TT", "FF", "-") or not mode \
            or any(name not in ("func", "shift") for name in mode.split(",")) and mode != "-":
        sys.exit(f"manifest: bad entry {item!r}, expected PATH=CORNER:MODE")
    expected[path] = (corner, mode)

problems = []
for path in expected:
    full = os.path.join(args.root, path)
    if not os.path.isfile(full):
        problems.append(f"missing {path}")
    elif os.path.getsize(full) == 0:
        problems.append(f"empty {path}")

# logs and the manifest itself may stand beside the views
found = set()
for folder, _, names in os.walk(args.root):
    for name in names:
        relative = os.path.relpath(os.path.join(folder, name), args.root)
        if not relative.endswith(".log") and relative != os.path.relpath(args.out, args.root):
            found.add(relative)
for path in sorted(found - set(expected)):
    problems.append(f"unexpected {path}")

if problems:
    for problem in problems:
        print(f"manifest: {problem}", file=sys.stderr)
    sys.exit(1)

commit = commit_of(args.repository)
total = 0
rows = []
for path in sorted(expected):
    full = os.path.join(args.root, path)
    size = os.path.getsize(full)
    total += size
    rows.append([path, str(size), digest(full), *expected[path], args.release, commit])

with open(args.out + ".new", "w") as out:
    out.write("\t".join(["file", "bytes", "sha256", "corner", "mode", "release", "commit"]) + "\n")
    for row in rows:
        out.write("\t".join(row) + "\n")
os.replace(args.out + ".new", args.out)
print(f"manifest: release {args.release}, {len(rows)} files, {total} bytes, commit {commit}")
