#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

FIELDS = 5
NAME = re.compile(r"^[a-z][a-z0-9_]*$")


class MutantError(Exception):
    pass


# CASES
def read_mutants(path, runs):
    mutants = []
    names = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != FIELDS:
                raise MutantError(f"{path}:{number}: {len(fields)} fields, {FIELDS} expected")
            name, source_file, text, replacement, run = fields
            if not NAME.match(name) or name.startswith("unmutated"):
                raise MutantError(f"{path}:{number}: {name} cannot name a folder of its own")
            if name in names:
                raise MutantError(f"{path}:{number}: mutant {name} is listed twice")
            if not text or text == replacement:
                raise MutantError(f"{path}:{number}: mutant {name} changes nothing")
            if run not in runs:
                raise MutantError(f"{path}:{number}: {run} is not a bench run of the design")
            names.add(name)
            mutants.append({"name": name, "file": source_file, "text": text, "replacement": replacement, "run": run})
    if not mutants:
        raise MutantError(f"{path} lists no mutant")
    return mutants


# SCRATCH COPY
def prepare(folder, source, data):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, os.path.join(folder, "src"))
    # The bench reads its cases relative to the folder that it runs in.
    for path in data:
        link = os.path.join(folder, path)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        os.symlink(os.path.abspath(path), link)


def mutate(folder, mutant):
    path = os.path.join(folder, "src", mutant["file"])
    if not os.path.isfile(path):
        raise MutantError(f"{mutant['file']} is not in the patched copy")
    with open(path) as handle:
        content = handle.read()
    found = content.count(mutant["text"])
    if found != 1:
        raise MutantError(f"the text is found {found} times in {mutant['file']}")
    with open(path, "w") as handle:
        handle.write(content.replace(mutant["text"], mutant["replacement"]))


def file_list(files, source, folder):
    copied = []
    for path in files:
        relative = os.path.relpath(os.path.abspath(path), os.path.abspath(source))
        if relative.startswith(".."):
            copied.append(os.path.abspath(path))
        else:
            copied.append(os.path.join(folder, "src", relative))
    return copied


# SIMULATION
def simulate(command, folder, timeout):
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "ERROR", f"no verdict within {timeout} s"
    verdicts = []
    with open(log, errors="replace") as lines:
        for line in lines:
            if line.rstrip() in ("BENCH PASS", "BENCH FAIL"):
                verdicts.append(line.rstrip())
    if len(verdicts) != 1:
        return "ERROR", f"{len(verdicts)} verdict lines, exit status {status}"
    return verdicts[0], f"exit status {status}"


def run_case(case, settings):
    folder = os.path.abspath(os.path.join(settings["work"], case["folder"]))
    start = time.monotonic()
    try:
        prepare(folder, settings["source"], settings["data"])
        if case["mutant"]:
            mutate(folder, case["mutant"])
        sources = file_list(settings["files"], settings["source"], folder)
        if case["mutant"]:
            target = os.path.join(folder, "src", case["mutant"]["file"])
            if target not in sources:
                raise MutantError(f"{case['mutant']['file']} is not in the design's file list")
        verdict, detail = simulate(settings["simulator"] + sources + [case["run"]], folder, settings["timeout"])
    except (MutantError, OSError) as error:
        verdict, detail = "ERROR", str(error)
    return verdict, detail, time.monotonic() - start


def run_all(cases, settings, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_case, case, settings): case for case in cases}
        for future in concurrent.futures.as_completed(futures):
            case = futures[future]
            case["verdict"], case["detail"], case["seconds"] = future.result()
            print(f"{case['label']}: {case['verdict']} ({case['detail']})", flush=True)


# REPORT
def print_table(rows):
    header = ("mutant", "run", "verdict", "seconds", "detail")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one run")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        print("SIMULATOR must give the simulator command", file=sys.stderr)
        return 1
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    try:
        mutants = read_mutants(arguments.mutants, bench["plusargs"])
    except MutantError as error:
        print(error, file=sys.stderr)
        return 1
    settings = {
        "work": arguments.work,
        "source": arguments.source,
        "data": bench.get("data", []),
        "files": design["files"] + bench["files"],
        "simulator": simulator,
        "timeout": arguments.timeout,
    }
    os.makedirs(arguments.work, exist_ok=True)
    started = time.monotonic()

    # UNMUTATED RUNS
    runs = sorted({mutant["run"] for mutant in mutants})
    baselines = []
    for index, run in enumerate(runs):
        baselines.append({"label": f"unmutated {run}", "folder": f"unmutated_{index}", "mutant": None, "run": run})
    run_all(baselines, settings, arguments.jobs)
    passing = {case["run"] for case in baselines if case["verdict"] == "BENCH PASS" and case["detail"] == "exit status 0"}

    # MUTANTS
    cases = []
    for mutant in mutants:
        case = {"label": mutant["name"], "folder": mutant["name"], "mutant": mutant, "run": mutant["run"]}
        if mutant["run"] not in passing:
            case.update(verdict="ERROR", detail="the unmutated run did not pass", seconds=0.0)
        cases.append(case)
    run_all([case for case in cases if "verdict" not in case], settings, arguments.jobs)

    rows = []
    for case in baselines:
        verdict = "PASS" if case["run"] in passing else "ERROR"
        rows.append(("(unmutated)", case["run"], verdict, f"{case['seconds']:.1f}", case["detail"]))
    killed = 0
    for case in cases:
        verdict = {"BENCH FAIL": "KILLED", "BENCH PASS": "SURVIVED"}.get(case["verdict"], "ERROR")
        killed += verdict == "KILLED"
        rows.append((case["label"], case["run"], verdict, f"{case['seconds']:.1f}", case["detail"]))
    print()
    print_table(rows)
    print(f"{killed} of {len(mutants)} mutants killed, {time.monotonic() - started:.1f} s wall time")
    return 0 if killed == len(mutants) and len(passing) == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
