#!/usr/bin/env python3
"""Tool names and build machine paths outside tools/."""

import argparse
import os
import re
import sys

# Absolute paths of the build machine, in any file; kit and tool installs
# in the records as well
MACHINE_ROOTS = ["var/cache", "work", "tmp", "root"]
RECORD_ROOTS = ["opt"]
RECORDS = ["runs", "doc", "README.md"]


def fail(message):
    print(f"records_check: {message}")
    sys.exit(1)


def root_pattern(roots):
    names = "|".join(re.escape(root) for root in roots)
    return re.compile(rf"(?<![\w.$~/-])/(?:{names})(?![\w.-])\S*")


def tool_arguments(entries):
    tools = []
    for entry in entries:
        role, _, name = entry.partition("=")
        if not role or not name.strip():
            fail(f"no tool name in '{entry}' (ROLE=NAME): the check cannot run")
        tools.append((role, name.strip()))
    if not tools:
        fail("no tool names given (--tool ROLE=NAME): the check cannot run")
    return tools


def text_files(top, skipped):
    for folder, subfolders, files in os.walk(top):
        relative = os.path.relpath(folder, top)
        subfolders[:] = sorted(
            name for name in subfolders
            if name != ".git" and os.path.normpath(os.path.join(relative, name)) not in skipped)
        for name in sorted(files):
            if name != ".git":
                yield os.path.normpath(os.path.join(relative, name))


def is_record(path):
    return any(path == record or path.startswith(record + os.sep) for record in RECORDS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the checkout to read")
    parser.add_argument("--tool", action="append", default=[], metavar="ROLE=NAME",
                        help="a tool that only tools/ may name, by its role")
    parser.add_argument("--skip", action="append", default=[], metavar="FOLDER",
                        help="a folder under the checkout to leave out, such as the build folder")
    args = parser.parse_args()

    tools = tool_arguments(args.tool)
    if not os.path.isdir(args.top):
        fail(f"{args.top} is not a folder")
    skipped = {"tools"} | {os.path.normpath(folder) for folder in args.skip}
    names = "|".join(re.escape(name) for _, name in tools)
    tool_names = re.compile(rf"(?<![\w-])(?:{names})(?![\w-])", re.IGNORECASE)
    roles = {name.lower(): role for role, name in tools}
    machine_paths = root_pattern(MACHINE_ROOTS)
    record_paths = root_pattern(MACHINE_ROOTS + RECORD_ROOTS)

    findings = []
    read = 0
    binary = []
    for path in text_files(args.top, skipped):
        for match in tool_names.finditer(path):
            findings.append(f"{path}: its name holds the {roles[match.group(0).lower()]} tool's name")
        with open(os.path.join(args.top, path), "rb") as handle:
            data = handle.read()
        if b"\0" in data:
            binary.append(path)
            continue
        read += 1
        paths = record_paths if is_record(path) else machine_paths
        for number, line in enumerate(data.decode("utf-8", "replace").splitlines(), 1):
            for match in tool_names.finditer(line):
                findings.append(f"{path}:{number}: names the {roles[match.group(0).lower()]} tool "
                                f"({match.group(0)})")
            for match in paths.finditer(line):
                findings.append(f"{path}:{number}: holds a path of the build machine ({match.group(0)})")

    if read == 0:
        fail(f"no text file read under {args.top}: the check cannot run")
    for finding in findings:
        print(f"records_check: {finding}")
    print(f"records_check: {read} text files read, {len(binary)} binary files left out, "
          f"{len(skipped)} folders left out ({', '.join(sorted(skipped))})")
    if findings:
        fail(f"FAIL, {len(findings)} findings in "
             f"{len({finding.split(':')[0] for finding in findings})} files; name the step or the "
             "make target instead of the tool, give paths from the checkout or the build folder, "
             "and keep the tools' own lines in tools/")
    print("records_check: PASS")


if __name__ == "__main__":
    main()
