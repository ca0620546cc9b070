"""Hand-off manifest"""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.txt"


def last_run(level, table):
    """The last run of the level in the runs table that reached sign-off."""
    runs = []
    lines = Path(table).read_text().splitlines()
    for index, line in enumerate(lines):
        found = re.match(r"\s*\* - `?(" + re.escape(level) + r"-\d+)\b", line)
        if not found:
            continue

        # Read the stage cell with its continuation lines
        stage = ""
        for following in lines[index + 1:]:
            if stage and re.match(r"\s*(\* )?- ", following):
                break
            stage += " " + following.strip()
        unfinished = re.search(r"stopped|sign-?off not", stage, re.IGNORECASE)
        if re.search(r"sign-?off", stage, re.IGNORECASE) and not unfinished:
            runs.append(found.group(1))
    if not runs:
        sys.exit(f"handoff_manifest: {table} lists no sign-off run of {level}")
    return runs[-1]


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    count = len(changes.splitlines())
    return f"{head} (dirty, {count} paths changed or new)" if count else head


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(args):
    folder = Path(args.folder)
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != MANIFEST)
    missing = [name for name in args.expect if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        sys.exit(f"handoff_manifest: {folder} lacks {' '.join(missing)}")
    sums = {path.name: checksum(path) for path in files}
    lines = [
        f"{args.level} hand-off, written by scripts/handoff_manifest.py",
        f"run      {args.run}",
        f"commit   {Path(args.commit_file).read_text().strip()}",
        f"command  {args.command}",
    ]
    notes = list(args.note)
    for path in args.notes_from:
        notes += [line for line in Path(path).read_text().splitlines() if line.strip()]
    spefs = sorted(name for name in sums if name.endswith(".spef"))
    if len(spefs) > 1 and len({sums[name] for name in spefs}) == 1:
        notes.append(f"{', '.join(spefs)} are one extraction, as the kit has one set of RC rules")
    lines += [f"note     {note}" for note in notes]
    lines.append("")
    lines.append(f"{'bytes':>12}  {'sha256':64}  file")
    for path in files:
        lines.append(f"{path.stat().st_size:>12}  {sums[path.name]}  {path.name}")
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {folder / MANIFEST} names {len(files)} files of run {args.run}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)
    run = commands.add_parser("last-run", help="print the level's last sign-off run")
    run.add_argument("level")
    run.add_argument("--table", default="runs/README.rst")
    commands.add_parser("commit", help="print HEAD, marked if the tree is dirty")
    manifest = commands.add_parser("write", help="write the manifest of a level's folder")
    manifest.add_argument("--folder", required=True)
    manifest.add_argument("--level", required=True)
    manifest.add_argument("--run", required=True)
    manifest.add_argument("--command", required=True)
    manifest.add_argument("--commit-file", required=True, help="the commit as 'commit' printed it when the run began")
    manifest.add_argument("--expect", nargs="*", default=[], help="files that must be there and not empty")
    manifest.add_argument("--note", action="append", default=[])
    manifest.add_argument("--notes-from", action="append", default=[], help="a file of further notes, one a line")
    args = parser.parse_args()
    if args.action == "last-run":
        print(last_run(args.level, args.table))
    elif args.action == "commit":
        print(commit())
    else:
        write(args)


if __name__ == "__main__":
    main()
