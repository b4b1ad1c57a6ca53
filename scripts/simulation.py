import json
import os
import re
import shlex
import subprocess
import sys


def fail(check, text):
    print("FAIL %s: %s" % (check, text))
    sys.exit(1)


def need_files(check, paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(check, "%s is missing" % path)


def design_files(check, stage, netlists):
    """The RTL of the design description for stage rtl (design.json, or the
    file that DESIGN_JSON names), else the given netlists."""
    if stage != "rtl":
        if not netlists:
            fail(check, "no netlists given for stage %s" % stage)
        return netlists
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    design = os.environ.get("DESIGN_JSON") or os.path.join(root, "design.json")
    need_files(check, [design])
    with open(design) as handle:
        files = [os.path.normpath(os.path.join(root, path)) for path in json.load(handle)["files"]]
    need_files(check, files)
    return files


def scan_cells(models):
    """Names of the cell models that have a scan data input."""
    cells = set()
    for path in models:
        with open(path) as handle:
            text = handle.read()
        for name, ports in re.findall(r"^\s*module\s+(\w+)\s*\(([^)]*)\)", text, re.M):
            if "SCD" in re.split(r"[\s,]+", ports):
                cells.add(name)
    return cells


def instances(netlist, skip=None):
    """Cell name of every instance in a netlist written by the layout tool,
    less those whose name starts with skip."""
    with open(netlist) as handle:
        found = re.findall(r"^\s*(\w+)\s+(\S+)\s*\(", handle.read(), re.M)
    return [cell for cell, name in found if not (skip and name.lstrip("\\").startswith(skip))]


def run(check, files, folder, plusargs, timeout):
    """Writes FOLDER/files.f, which the command in SIMULATE must read, runs
    the command and returns its log."""
    command = os.environ.get("SIMULATE", "").strip()
    if not command:
        fail(check, "SIMULATE names no simulator command")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    log_path = os.path.join(folder, "simulation.log")
    try:
        result = subprocess.run(shlex.split(command) + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError as error:
        fail(check, "the simulator does not start: %s" % error)
    except subprocess.TimeoutExpired:
        fail(check, "the simulation ran past %d s" % timeout)
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        print(tail)
        fail(check, "the simulator exited with %d, log in %s" % (result.returncode, log_path))
    return result.stdout
