#!/usr/bin/env python3
"""Put the project's first line on a generated view: its generator and the commit of its sources."""

import argparse
import subprocess
import sys

COMMENT = {".lib": ("/* ", " */"), ".lef": ("# ", "")}


def source_commit(sources):
    def git(*words):
        result = subprocess.run(["git", *words], capture_output=True, text=True)
        if result.returncode not in (0, 1):
            sys.exit(f"stamp_view: git {' '.join(words)} failed: {result.stderr.strip()}")
        return result

    commit = git("log", "-1", "--format=%h", "--", *sources).stdout.strip()
    if not commit:
        sys.exit("stamp_view: no commit holds the sources " + " ".join(sources))
    # Changes to tracked sources that are not committed yet
    if git("diff", "--quiet", "HEAD", "--", *sources).returncode:
        commit += " with uncommitted changes"
    return commit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generator", required=True)
    parser.add_argument("--sources", required=True, help="paths, separated by spaces")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    commit = source_commit(args.sources.split())
    for path in args.views:
        suffix = path[path.rfind("."):]
        if suffix not in COMMENT:
            sys.exit(f"stamp_view: {path} is neither Liberty nor LEF")
        opening, closing = COMMENT[suffix]
        with open(path) as view:
            lines = view.readlines()
        if not lines:
            sys.exit(f"stamp_view: {path} is empty")
        # The writer's own first line is a comment too, and gives way to ours
        if lines[0].startswith(opening.strip()):
            lines = lines[1:]
        name = path.rsplit("/", 1)[-1]
        header = f"{opening}{name}: written by {args.generator} from commit {commit}{closing}\n"
        with open(path, "w") as view:
            view.writelines([header, *lines])
        print(f"stamp_view: {path} from commit {commit}")


if __name__ == "__main__":
    main()
