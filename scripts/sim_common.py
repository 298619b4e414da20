# Netlist simulation helpers

import hashlib
import os
import re
import subprocess
import sys
import traceback

KEYWORDS = {
    "module", "input", "output", "inout", "wire", "reg", "logic", "assign", "always", "initial",
    "supply0", "supply1", "if", "else", "begin", "end", "case", "for", "parameter", "localparam",
}
INSTANCE_START = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|\w+)\s*\(\s*(\S)", re.M)

tool = "sim"


def say(message):
    print(f"{tool}: {message}", flush=True)


def fail(message):
    print(f"FAIL {tool}: {message}", flush=True)
    sys.exit(1)


# Run a script's main and turn an unexpected error into a FAIL line
def guarded(main):
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        fail(f"stopped on {type(error).__name__}: {error}")


# Run a tool into a log, and fail with the end of the log if it stops with an error
def run(command, log, **options):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as output:
            print("".join(output.readlines()[-20:]), end="")
        fail(f"{os.path.basename(command[0])} stopped with code {result.returncode}, log in {log}")


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as file:
            hasher.update(file.read())
    return hasher.hexdigest()


def tool_version(command):
    try:
        return subprocess.run(command, capture_output=True, text=True).stdout
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")


# Run a bench, echo its lines into a log, and tell whether it passed without a FAIL line
def simulate(command, log, bench):
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"cannot start {command[0]}: {error}")
    passed = False
    failures = 0
    with open(log, "w") as output:
        for line in process.stdout:
            output.write(line)
            print(line, end="", flush=True)
            passed |= line.startswith(f"PASS {bench}")
            failures += line.startswith("FAIL")
    if process.wait() != 0:
        fail(f"{os.path.basename(command[0])} stopped with code {process.returncode}, log in {log}")
    return passed and failures == 0


# Write the standard cells as Verilog from the Liberty files
def cell_models(out):
    say("writing cell models from the Liberty files")
    path = os.path.join(out, "cell_models.v")
    run(["yosys", "-q", "-c", "scripts/cell_models.tcl"], os.path.join(out, "cell_models.log"),
        env=dict(os.environ, CELL_MODELS=path, TMPDIR="/tmp"))
    return path


# Write empty modules for physical cells without pins, and refuse any other cell without a model
def physical_stubs(text, models, out):
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for path in models:
        with open(path) as file:
            defined.update(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))
    connected = {}
    for cell, _, first in INSTANCE_START.findall(text):
        if cell in KEYWORDS or cell in defined:
            continue
        connected[cell] = connected.get(cell, False) or first != ")"
    missing = sorted(cell for cell, pins in connected.items() if pins)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    stubs = sorted(connected)
    path = os.path.join(out, "physical_cells.v")
    with open(path, "w") as file:
        for cell in stubs:
            file.write(f"module {cell};\nendmodule\n")
    if stubs:
        say(f"physical cells without pins left empty: {', '.join(stubs)}")
    return path
