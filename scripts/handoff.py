#!/usr/bin/env python3
"""Copies the hand-off files into place and writes their manifest."""

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

CHUNK = 1 << 22


def read_list(path):
    """Lines of 'DESTINATION SOURCE [REFERENCE]'. A source from a sign-off
    run names the layout that run judged as its reference. A destination on
    several lines is one file that stands for each of those sources."""
    files = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) not in (2, 3):
            sys.exit(f"handoff: {path}:{number}: expected a destination, a source and a reference at most")
        files.append((words[0], words[1], words[2] if len(words) == 3 else None))
    return files


def signoff_run(source, runs):
    """The sign-off configuration whose run folder holds the source, if any."""
    relative = os.path.relpath(source, runs)
    if relative.startswith(".."):
        return None
    return relative.split(os.sep)[0]


def faults_of(files, runs):
    faults = []
    for destination, source, reference in files:
        run = signoff_run(source, runs)
        if not os.path.isfile(source):
            hint = f", which the run 'signoff run signoff/{run}.toml' writes" if run else ""
            faults.append(f"{destination}: {source} is missing{hint}")
        elif reference and not os.path.isfile(reference):
            faults.append(f"{destination}: {reference}, the layout behind {source}, is missing")
        elif reference and os.path.getmtime(source) < os.path.getmtime(reference):
            faults.append(f"{destination}: {source} is older than {reference}, so it comes from an earlier layout")
    return faults


def copy_and_hash(source, destination):
    digest = hashlib.sha256()
    os.makedirs(os.path.dirname(destination), exist_ok=True)
    with open(source, "rb") as reader, open(destination, "wb") as writer:
        while True:
            block = reader.read(CHUNK)
            if not block:
                break
            digest.update(block)
            writer.write(block)
    return digest.hexdigest(), os.path.getsize(destination)


def hash_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def corners(group):
    """Names of the corners that one shared file serves, from its sources (SS.spef)."""
    names = [os.path.splitext(os.path.basename(source))[0] for source in group]
    return ", ".join(names[:-1]) + " and " + names[-1]


def verdict_of(runs, run):
    """The verdict in a sign-off run's report, or what kept it from being read."""
    path = os.path.join(runs, run, "report.json")
    try:
        with open(path) as handle:
            verdict = json.load(handle).get("verdict")
    except (OSError, ValueError) as error:
        return f"unread ({error.__class__.__name__})"
    return str(verdict) if verdict else "unread (no verdict)"


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with local changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    arguments = parser.parse_args()

    files = read_list(arguments.list)
    faults = faults_of(files, arguments.signoff)
    if faults:
        print("handoff: not written, because", file=sys.stderr)
        for fault in faults:
            print(f"  {fault}", file=sys.stderr)
        sys.exit(1)

    sources = {}
    for destination, source, _ in files:
        sources.setdefault(destination, []).append(source)

    # The new tree is built beside the old one and takes its place at the end.
    staging = arguments.out + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for destination, group in sources.items():
        digest, size = copy_and_hash(group[0], os.path.join(staging, destination))
        for other in group[1:]:
            if hash_of(other) != digest:
                shutil.rmtree(staging, ignore_errors=True)
                sys.exit(f"handoff: not written, because {destination} stands for {group[0]} and {other}, which differ")
        rows.append((digest, size, destination, ",".join(group)))

    runs = sorted({run for _, source, _ in files if (run := signoff_run(source, arguments.signoff))})
    with open(os.path.join(staging, "MANIFEST.txt"), "w") as manifest:
        manifest.write("Lampeter-LRO hand-off, written by scripts/handoff.py (make handoff)\n")
        manifest.write(f"commit {commit()}, {datetime.datetime.now().astimezone():%Y-%m-%d %H:%M %Z}\n")
        for run in runs:
            folder = os.path.join(arguments.signoff, run)
            stamp = datetime.datetime.fromtimestamp(os.path.getmtime(folder))
            manifest.write(f"sign-off run {run}: {verdict_of(arguments.signoff, run)}, {folder}/ of {stamp:%Y-%m-%d %H:%M}\n")
        for destination, group in sources.items():
            if len(group) > 1:
                manifest.write(f"one extraction: {destination} serves corners {corners(group)}, "
                               f"which differ only in their libraries\n")
        manifest.write("\n")
        width = max(len(row[2]) for row in rows)
        for digest, size, destination, source in rows:
            manifest.write(f"{digest}  {size:>11}  {destination:{width}}  {source}\n")

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.rename(staging, arguments.out)
    print(f"handoff: {len(rows)} files in {arguments.out}/, listed in {arguments.out}/MANIFEST.txt")


if __name__ == "__main__":
    main()
