#!/usr/bin/env python3
"""Sign-off inputs of a database against those of its last passing release run"""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def strings(value):
    if isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)
    elif isinstance(value, str):
        yield value


def expand(path):
    path = os.path.expandvars(path)
    if "*" in path:
        return sorted(glob.glob(path))
    return [path]


def looks_like_path(text):
    return "/" in text and " " not in text and re.search(r"\.[A-Za-z0-9]+$", text) is not None


def named_inputs(config):
    """The configuration's files, the files they name, and the design
    description's sources, model and bench files."""
    configs, named, pending = [], [], [config]
    while pending:
        path = pending.pop(0)
        if path in configs:
            continue
        configs.append(path)
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else list(include)
        for text in strings({k: v for k, v in data.items() if k != "include"}):
            if looks_like_path(text):
                named += expand(text)
        design = data.get("design")
        if design:
            with open(design) as stream:
                description = json.load(stream)
            bench = description.get("bench", {})
            for path_list in (description.get("files", []), bench.get("files", []), bench.get("data", [])):
                for item in path_list:
                    named += expand(item)
            if description.get("model"):
                named += expand(description["model"])
    return configs, named


def signoff_version():
    output = subprocess.run(["signoff", "--version"], capture_output=True, text=True, check=True).stdout
    match = re.search(r"signoff\s+(\S+)", output)
    if not match:
        raise RuntimeError(f"unparsed version line: {output.strip()!r}")
    return match.group(1)


def current_files(config, own):
    configs, named = named_inputs(config)
    return list(dict.fromkeys(configs + named + list(own)))


def record(args):
    with open(args.report) as stream:
        report = json.load(stream)
    if report.get("verdict") != "PASS" or report.get("release") is not True:
        print(f"FAIL {args.report}: verdict {report.get('verdict')}, release {report.get('release')}; only a passing --release run is recorded")
        return 1
    files = dict(report.get("inputs", {}))
    if not files:
        print(f"FAIL {args.report} lists no inputs")
        return 1
    for path in current_files(args.config, args.own):
        if not os.path.isfile(path):
            print(f"FAIL missing {path}")
            return 1
        digest = sha256(path)
        if files.get(path, digest) != digest:
            print(f"FAIL {path} changed since the run read it")
            return 1
        files[path] = digest
    entry = {
        "generated": f"by checks/release_inputs.py record from the report of run {args.run}",
        "name": report.get("name"),
        "run": args.run,
        "commit": args.commit,
        "version": report.get("version"),
        "verdict": report.get("verdict"),
        "files": dict(sorted(files.items())),
    }
    with open(args.out, "w") as stream:
        json.dump(entry, stream, indent=1)
        stream.write("\n")
    print(f"recorded {len(files)} inputs of {entry['name']} from run {args.run} in {args.out}")
    return 0


def compare(args):
    with open(args.record) as stream:
        entry = json.load(stream)
    recorded = entry["files"]
    faults = []
    version = signoff_version()
    if version != entry["version"]:
        faults.append(f"sign-off command: recorded {entry['version']}, installed {version}")
    for path in current_files(args.config, args.own):
        if path not in recorded:
            faults.append(f"not in the record: {path}")
    for path, digest in recorded.items():
        if not os.path.isfile(path):
            faults.append(f"missing {path}")
        elif sha256(path) != digest:
            faults.append(f"changed {path}")
    for fault in faults:
        print(f"FAIL {fault}")
    label = f"{entry['name']}: {len(recorded)} inputs against run {entry['run']} at {entry['commit']}"
    if faults:
        print(f"RESULT release_match FAIL {label}, {len(faults)} differ")
        return 1
    print(f"RESULT release_match PASS {label}, sign-off {version}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make_record = commands.add_parser("record")
    make_record.add_argument("--config", required=True)
    make_record.add_argument("--report", required=True)
    make_record.add_argument("--run", required=True)
    make_record.add_argument("--commit", required=True)
    make_record.add_argument("--own", nargs="*", default=[])
    make_record.add_argument("--out", required=True)
    make_compare = commands.add_parser("compare")
    make_compare.add_argument("--config", required=True)
    make_compare.add_argument("--record", required=True)
    make_compare.add_argument("--own", nargs="*", default=[])
    args = parser.parse_args()
    try:
        return record(args) if args.command == "record" else compare(args)
    except (OSError, KeyError, ValueError, RuntimeError, subprocess.CalledProcessError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {args.command} could not run: {error}")
        print(f"RESULT release_match FAIL {args.command} could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
