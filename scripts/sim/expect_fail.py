#!/usr/bin/env python3
import argparse
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--says", required=True)
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(result.stdout, end="")
failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL: ")]
if result.returncode == 0:
    print(f"FAIL: {arguments.name}: the check passed on the faulty input")
    sys.exit(1)

# a check that fails because it could not run proves nothing about the fault
if not any(arguments.says in line for line in failures):
    print(f"FAIL: {arguments.name}: the check failed, but not with '{arguments.says}'")
    sys.exit(1)
print(f"PASS: {arguments.name}: the check failed as it should ({arguments.says})")
