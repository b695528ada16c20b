#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time


def configure(model, settings):
    text = model.read_text()
    for setting in settings:
        name, value = setting.split("=", 1)
        pattern = re.compile(rf"^(  {name}: )[^;]*;", re.MULTILINE)
        text, count = pattern.subn(rf"\g<1>{value};", text)
        if count != 1:
            sys.exit(f"{model.name}: no constant {name}")
    return text


def summarize(log):
    found = re.search(r"^\t(\d+) states, (\d+) rules fired", log, re.MULTILINE)
    states = int(found.group(1)) if found else None
    error = None
    trace = re.search(r"error trace for the error:\n\n\t(.+)\n", log)
    if trace:
        error = trace.group(1).strip()
    missed = re.findall(r'cover "(.+)" not hit', log)
    if missed and error is None:
        error = f"scenario not reached: {missed[0]}"
    rules = re.findall(r"^(Rule .+) fired\.$", log, re.MULTILINE)
    return states, error, rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--model", required=True, type=pathlib.Path)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--expect", default="pass")
    parser.add_argument("--deadlock", default="stuck")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--rumur", default="rumur")
    parser.add_argument("--cc", default="cc")
    parser.add_argument("--cflags", default="-std=c11 -O2 -mcx16")
    parser.add_argument("settings", nargs="*")
    args = parser.parse_args()

    # GENERATE AND COMPILE
    args.build.mkdir(parents=True, exist_ok=True)
    source = args.build / f"{args.name}.m"
    program = args.build / args.name
    source.write_text(configure(args.model, args.settings))
    steps = [
        [args.rumur, "--quiet", "--threads", str(args.threads),
         "--deadlock-detection", args.deadlock,
         "--output", str(program.with_suffix(".c")), str(source)],
        [args.cc, *args.cflags.split(), "-o", str(program),
         str(program.with_suffix(".c")), "-lpthread"],
    ]
    for step in steps:
        if subprocess.run(step).returncode != 0:
            print(f"FAIL {args.name:30} {step[0]} failed")
            return 1

    # CHECK
    start = time.monotonic()
    try:
        run = subprocess.run([str(program)], capture_output=True, text=True,
                             timeout=args.timeout)
        log = run.stdout + run.stderr
        code = run.returncode
    except subprocess.TimeoutExpired as stopped:
        log = (stopped.stdout or b"").decode(errors="replace")
        code = None
    seconds = time.monotonic() - start
    (args.build / f"{args.name}.log").write_text(log)

    states, error, rules = summarize(log)
    (args.build / f"{args.name}.trace").write_text("".join(f"{rule}\n" for rule in rules))
    if code is None:
        outcome, good = f"stopped after {args.timeout} s", False
    elif args.expect == "pass":
        good = code == 0 and error is None and "No error found" in log
        outcome = "no error" if good else f"error: {error}"
    else:
        good = code != 0 and error is not None and args.expect in error
        outcome = f"found: {error} ({len(rules)} steps)" if error else "no error"
    verdict = "ok  " if good else "FAIL"
    print(f"{verdict} {args.name:30} {states if states is not None else '-':>9} states "
          f"{seconds:6.1f} s  {outcome}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
