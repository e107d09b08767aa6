#!/usr/bin/env python3
"""Run one check's command under a time limit and judge its log: only the pass line, with no error, passes."""
import argparse
import pathlib
import re
import subprocess
import sys
import time

ERROR = re.compile(r"\b(error|fatal)\b|assertion failed", re.I)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", type=pathlib.Path, required=True)
    parser.add_argument("--pass-line", required=True, help="the line that the command prints last when all passed")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit(f"{args.name}: FAIL, no command given")

    args.log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(args.log, "w") as log:
        log.write("$ " + " ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except FileNotFoundError as error:
            code = f"not started ({error})"
        except subprocess.TimeoutExpired:
            code = f"stopped after {args.timeout:.0f} s"
    seconds = time.monotonic() - start
    text = args.log.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines()[1:] if line.strip()]

    problems = []
    if code != 0:
        problems.append(f"exit {code}")
    errors = [line for line in lines if ERROR.search(line)]
    if errors:
        problems.append(f"{len(errors)} error lines, the first: {errors[0]}")
    if args.pass_line not in lines:
        problems.append(f"no line '{args.pass_line}'")

    for line in lines:
        if line.startswith(f"{args.name}:") or line.startswith("FIGURE "):
            print(line)
    if problems:
        print(f"{args.name}: FAIL after {seconds:.1f} s: {'; '.join(problems)} (log {args.log})")
        sys.exit(1)
    print(f"{args.name}: PASS in {seconds:.1f} s (log {args.log})")


if __name__ == "__main__":
    main()
