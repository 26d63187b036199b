#!/usr/bin/env python3
"""Ties the hand-off to the layouts that sign-off judged, and writes the hand-off folder's manifest.

inputs: each file that a sign-off report lists as its input must still have the hash that the report recorded,
and each pair given with --same must be equal. manifest: the sha256, size and commit of every file in a folder.
Exits 1 on a difference, and 2 when a file can't be read.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


class CannotRead(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    return digest.hexdigest()


def check_inputs(arguments):
    status = 0
    for report_path in arguments.report:
        try:
            with open(report_path) as stream:
                report = json.load(stream)
            recorded = report["inputs"]
            verdict = report["verdict"]
        except OSError as error:
            raise CannotRead(f"{report_path}: {error.strerror}")
        except (ValueError, KeyError) as error:
            raise CannotRead(f"{report_path}: no inputs or verdict ({error})")
        layout_files = [path for path in recorded if path.startswith("build/")]
        if not layout_files:
            raise CannotRead(f"{report_path}: lists no built input")
        for path, digest in sorted(recorded.items()):
            now = sha256(os.path.join(arguments.root, path))
            if now != digest:
                print(f"{path} changed since {report_path} was written")
                status = 1
        print(f"{report['name']}: sign-off verdict {verdict}, {len(recorded)} inputs checked, {len(layout_files)} of them built")
    for first, second in arguments.same or []:
        if sha256(first) != sha256(second):
            print(f"{first} and {second} differ")
            status = 1
    return status


def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        state = subprocess.run(["git", "-C", root, "status", "--porcelain"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise CannotRead(f"git in {root}: {error}")
    return head.stdout.strip() + (" (working tree dirty)" if state.stdout.strip() else "")


def write_manifest(arguments):
    commit = commit_of(arguments.root)
    names = sorted(name for name in os.listdir(arguments.folder)
                   if name != "manifest.tsv" and os.path.isfile(os.path.join(arguments.folder, name)))
    if not names:
        raise CannotRead(f"{arguments.folder} holds no file")
    rows = []
    for name in names:
        path = os.path.join(arguments.folder, name)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{commit}")
    with open(os.path.join(arguments.folder, "manifest.tsv"), "w") as stream:
        stream.write("file\tbytes\tsha256\tcommit\n")
        stream.write("\n".join(rows) + "\n")
    print(f"manifest of {len(rows)} files in {arguments.folder}, commit {commit}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("--report", action="append", required=True, help="a sign-off report.json")
    inputs.add_argument("--same", nargs=2, action="append", metavar=("FILE", "COPY"), help="two files that must be equal")
    inputs.add_argument("--root", default=".", help="the folder that the reports' paths start from")
    manifest = commands.add_parser("manifest")
    manifest.add_argument("folder")
    manifest.add_argument("--root", default=".", help="the repository")
    arguments = parser.parse_args()

    try:
        status = check_inputs(arguments) if arguments.command == "inputs" else write_manifest(arguments)
    except CannotRead as error:
        print(f"HANDOFF {arguments.command.upper()} FAIL cannot read {error}")
        return 2
    print(f"HANDOFF {arguments.command.upper()} {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
