#!/usr/bin/env python3
"""Content stamp of a build stage"""

import argparse
import hashlib
import os
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when the content of the stage's inputs changed.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[], help="settings that count as an input")
    parser.add_argument("--build", type=pathlib.Path, help="build folder, wherever it lies")
    arguments = parser.parse_intermixed_args()

    # Name a file in the build folder from the folder that holds it, as the project's root names build/, so that a
    # kept build folder's stamps still hold when the tree is given its full path or another folder's
    def name(path):
        if arguments.build:
            build = pathlib.Path(os.path.abspath(arguments.build))
            inside = pathlib.Path(os.path.abspath(path))
            if inside.is_relative_to(build):
                return str(build.name / inside.relative_to(build))
        return str(path)

    # Hash the settings, then each input by name and content
    digest = hashlib.sha256()
    for text in arguments.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in arguments.inputs:
        if not path.is_file():
            sys.exit(f"stamp: {arguments.stamp.stem}: input {path} is missing")
        digest.update(b"file\0" + name(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    # Keep the old stamp, and its date, when nothing changed
    if arguments.stamp.is_file() and arguments.stamp.read_text() == line:
        return
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(line)
    print(f"stamp: {arguments.stamp.stem} inputs changed, {len(arguments.inputs)} files")


if __name__ == "__main__":
    main()
