#!/usr/bin/env python3
"""Digests of every level's netlist and final DEF, and the speed grade's settings stamps, against a
release table."""

import argparse
import hashlib
import os
import re
import shlex
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tools", "release_1_6_digests.txt")
BUILD = os.path.join(ROOT, "build")

# The [files] synth and def of each level's sign-off configuration
FILES = [
    "vamos_mud/synth.v",
    "vamos_mud/10_fill.def",
    "vamos_mud_eco/synth.v",
    "vamos_mud_eco/e3_fill.def",
    "vamos_mud_rev2/synth.v",
    "vamos_mud_rev2/10_fill.def",
    "vamos_mud_rev2_156/synth.v",
    "vamos_mud_rev2_156/10_fill.def",
    # The speed grade's settings as its layout stages stamped them: its settings, stage file,
    # clock tree script, the overlay and its constraints
    "vamos_mud_rev2_156/stamps/flow/rev2_156/config.tcl.sha",
    "vamos_mud_rev2_156/stamps/flow/rev2_156/stage.tcl.sha",
    "vamos_mud_rev2_156/stamps/flow/rev2_156/clock_tree.tcl.sha",
    "vamos_mud_rev2_156/stamps/tools/layout_overlay.sh.sha",
    "vamos_mud_rev2_156/stamps/constraints/vamos_mud_rev2_156.sdc.sha",
    "vamos_mud_rev2_156_compact/synth.v",
    "vamos_mud_rev2_156_compact/10_fill.def",
]

# The ECO revision is synthesized and laid out under the base's settings stamps, revision 2 and
# the speed grade under their own. Should the ECO revision ever get stamps of its own, they are
# held to the same settings.
STAGES = ("synth", "layout")
STAMP_FOLDERS = ("vamos_mud/stamps/settings", "vamos_mud_rev2/stamps/settings",
                 "vamos_mud_rev2_156/stamps/settings", "vamos_mud_rev2_156_compact/stamps/settings")
OPTIONAL_STAMP_FOLDERS = ("vamos_mud_eco/stamps/settings",)


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_settings(path):
    """Thread count and tool version from the first line of a settings stamp."""
    with open(path) as stream:
        first = stream.readline().rstrip("\n")
    fields = [field.strip() for field in first.split(" | ")]
    for index, field in enumerate(fields[:-1]):
        if re.fullmatch(r"threads \d+", field) and fields[index + 1]:
            return f"{field} | {fields[index + 1]}"
    raise Unreadable(f"no 'threads N | tool version' in the first line of {path}")


def read_table(path):
    settings = {}
    digests = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(maxsplit=2)
            if len(words) == 3 and words[0] == "settings" and words[1] in STAGES:
                settings[words[1]] = words[2]
            elif len(words) == 3 and words[0] == "file" and re.fullmatch(r"[0-9a-f]{64}", words[1]):
                digests[words[2]] = words[1]
            else:
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    missing = [stage for stage in STAGES if stage not in settings]
    if missing or not digests:
        raise Unreadable(f"{path}: no settings for {' '.join(missing)}" if missing else f"{path}: no files")
    return settings, digests


def build_settings(build, stage):
    """The settings of one stage, which every level's stamp must agree on."""
    found = {folder: stamp_settings(os.path.join(build, folder, stage + ".txt")) for folder in STAMP_FOLDERS}
    for folder in OPTIONAL_STAMP_FOLDERS:
        path = os.path.join(build, folder, stage + ".txt")
        if os.path.exists(path):
            found[folder] = stamp_settings(path)
    if len(set(found.values())) != 1:
        raise Unreadable(f"the {stage} stamps differ: " + "; ".join(f"{folder}: {value}" for folder, value in found.items()))
    return found[STAMP_FOLDERS[0]]


def compared(previous, settings, digests):
    """Header lines that set each line of the new table beside an earlier table."""
    old_settings, old_digests = read_table(previous)
    lines = [f"# Compared with {shown(previous)}:"]
    for stage in STAGES:
        state = "equal" if settings[stage] == old_settings[stage] else "changed"
        lines.append(f"#   {state:8} settings {stage}")
    for name, digest in digests.items():
        if name not in old_digests:
            state = "new"
        else:
            state = "equal" if digest == old_digests[name] else "changed"
        lines.append(f"#   {state:8} {name}")
    return lines


def write(arguments):
    build = arguments.build
    settings = {stage: build_settings(build, stage) for stage in STAGES}
    digests = {}
    for name in FILES:
        path = os.path.join(build, name)
        if not os.path.isfile(path):
            raise Unreadable(f"missing {path}")
        digests[name] = sha256(path)
    lines = [f"settings {stage} {settings[stage]}" for stage in STAGES]
    lines += [f"file {digest} {name}" for name, digest in digests.items()]

    command = shlex.join(["tools/digests.py"] + sys.argv[1:])
    header = [
        "# Generated by tools/digests.py; do not edit by hand.",
        f"# Command: {command}",
        f"# Source: {arguments.source}",
        "# Each 'settings' line holds the thread count and tool version from the first line of the",
        "# build's settings stamp of that stage. Each 'file' line holds a sha256 and a path below build/.",
    ]
    if arguments.previous:
        header += compared(arguments.previous, settings, digests)
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(header + lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {arguments.table}")
    return 0


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def check(arguments):
    build = arguments.build
    settings, digests = read_table(arguments.table)
    failures = 0
    checked = 0

    # Settings of the build
    for folder in STAMP_FOLDERS + OPTIONAL_STAMP_FOLDERS:
        for stage in STAGES:
            stamp = os.path.join(folder, stage + ".txt")
            path = os.path.join(build, stamp)
            if folder in OPTIONAL_STAMP_FOLDERS and not os.path.exists(path):
                continue
            checked += 1
            try:
                found = stamp_settings(path)
            except (OSError, Unreadable) as error:
                print(f"FAIL settings {stamp}: {error}")
                failures += 1
                continue
            if found == settings[stage]:
                print(f"PASS settings {stamp}: {found}")
            else:
                print(f"FAIL settings {stamp}: the build was made under other settings, "
                      f"{found} where the table has {settings[stage]}")
                failures += 1

    # Files
    for name in FILES:
        if name not in digests:
            checked += 1
            print(f"FAIL {name}: not in the table")
            failures += 1
    for name, expected in digests.items():
        checked += 1
        path = os.path.join(build, name)
        if not os.path.isfile(path):
            print(f"FAIL {name}: missing ({path})")
            failures += 1
            continue
        found = sha256(path)
        if found == expected:
            print(f"PASS {name} sha256 {found}")
        else:
            print(f"FAIL {name} sha256 {found}, release table has {expected}")
            failures += 1

    if failures:
        print(f"DIGESTS FAIL: {failures} of {checked} against {shown(arguments.table)}")
        return 1
    print(f"DIGESTS PASS: {checked} of {checked} against {shown(arguments.table)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the table from a build")
    writer.add_argument("--source", required=True, help="what the build was made from, for the header")
    writer.add_argument("--previous", help="an earlier table, to mark each line equal, changed or new in the header")
    checker = commands.add_parser("check", help="compare a build with the table")
    for command in (writer, checker):
        command.add_argument("--build", default=BUILD, help="build folder (default: the project's build/)")
        command.add_argument("--table", default=TABLE, help="digest table (default: %(default)s)")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except (OSError, Unreadable) as error:
        print(f"FAIL digests: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
