#!/usr/bin/env python3
"""Run one-line mutants of the RTL against the test named for each.

Each mutant in the list (tests/mutants/ports.txt) replaces one whole line of
one design file in a copy of the design files, and its test, a directed bench
or a bench run, must then fail. The script fails when a test passes on its
mutant, when a line does not hold the old text, or when a test cannot run.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_mutants(path):
    mutants = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split(" | ")]
            if len(fields) != 5:
                sys.exit(f"port_mutants: {path}:{number}: expected 5 fields, found {len(fields)}")
            name, place, test, old, new = fields
            file, _, line_text = place.rpartition(":")
            kind, _, test_name = test.partition(" ")
            if not file or not line_text.isdigit() or kind not in ("directed", "case") or not test_name:
                sys.exit(f"port_mutants: {path}:{number}: cannot read '{line}'")
            if old == new:
                sys.exit(f"port_mutants: {path}:{number}: old and new text are the same")
            mutants.append(dict(name=name, file=file, line=int(line_text), kind=kind, test=test_name,
                                old=old, new=new))
    if not mutants:
        sys.exit(f"port_mutants: {path} lists no mutant")
    return mutants


def make_copy(mutant, files, build):
    source = os.path.join(build, mutant["name"], "src")
    shutil.rmtree(source, ignore_errors=True)
    for file in files:
        os.makedirs(os.path.dirname(os.path.join(source, file)), exist_ok=True)
        shutil.copyfile(os.path.join(ROOT, file), os.path.join(source, file))
    if mutant["file"] not in files:
        raise ValueError(f"{mutant['file']} is not a design file")
    target = os.path.join(source, mutant["file"])
    with open(target) as handle:
        lines = handle.readlines()
    index = mutant["line"] - 1
    if index >= len(lines) or lines[index].strip() != mutant["old"]:
        found = lines[index].strip() if index < len(lines) else "(past the end)"
        raise ValueError(f"{mutant['file']}:{mutant['line']} holds '{found}', not '{mutant['old']}'")
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + mutant["new"] + "\n"
    with open(target, "w") as handle:
        handle.writelines(lines)
    rtl_list = os.path.join(build, mutant["name"], "rtl.list")
    with open(rtl_list, "w") as handle:
        for file in files:
            handle.write(os.path.abspath(os.path.join(source, file)) + "\n")
    return rtl_list


def run_test(mutant, rtl_list, build):
    folder = os.path.join(build, mutant["name"])
    log = os.path.join(folder, "test.log")
    if mutant["kind"] == "directed":
        command = ["scripts/run_directed.sh", "-x", "-b", os.path.join(folder, "directed"), "-r", rtl_list,
                   mutant["test"]]
    else:
        command = ["scripts/run_bench.sh", "-b", os.path.join(folder, "bench"), "-r", rtl_list,
                   f"+case={mutant['test']}"]
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if mutant["kind"] == "directed":
        # run_directed.sh -x exits 0 only when the bench built, ran and failed
        if status == 0 and "FAIL (expected)" in text:
            return "caught", text
        if "PASS (a failure was expected)" in text:
            return "survived", text
        return "cannot run", text
    if status != 0 and "\nFAIL " in "\n" + text:
        return "caught", text
    if status == 0:
        return "survived", text
    return "cannot run", text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", default="tests/mutants/ports.txt")
    parser.add_argument("--build", default="build/port_mutants")
    args = parser.parse_args()

    os.chdir(ROOT)
    files = json.load(open("design.json"))["files"]
    mutants = read_mutants(args.list)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    missed = 0
    for mutant in mutants:
        place = f"{mutant['file']}:{mutant['line']}"
        try:
            rtl_list = make_copy(mutant, files, build)
        except (OSError, ValueError) as error:
            print(f"cannot apply  {mutant['name']}  {place}: {error}")
            missed += 1
            continue
        verdict, text = run_test(mutant, rtl_list, build)
        print(f"{verdict:<12}  {mutant['name']}  {place}  by {mutant['kind']} {mutant['test']}")
        shown = [line for line in text.splitlines() if "ERROR" in line or "DIRECTED" in line or line.startswith("FAIL")]
        for line in (shown[:3] if verdict == "caught" else text.splitlines()[-6:]):
            print(f"      {line.strip()}")
        if verdict != "caught":
            missed += 1

    if missed:
        print(f"port-mutants: FAIL ({missed} of {len(mutants)} mutants not caught or not run)")
        return 1
    print(f"port-mutants: PASS ({len(mutants)} of {len(mutants)} mutants caught)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
