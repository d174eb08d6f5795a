import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]


class CheckFailed(Exception):
    pass


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckFailed(f"{name} is not on PATH")
    return path


def require_file(path):
    if not os.path.isfile(path):
        raise CheckFailed(f"{path} is missing")
    return path


def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{command[0]} ran past {timeout} s (log {log_path})")
    if result.returncode != 0:
        raise CheckFailed(f"{' '.join(command[:2])} exited with {result.returncode} (log {log_path})")


def netlist_from(design, work):
    if not design.endswith(".odb"):
        return require_file(design)
    require_file(design)
    require_tool("openroad")
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{os.path.abspath(design)}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-threads", "4", "-exit", script], os.path.join(work, "write_netlist.log"), 600)
    return require_file(netlist)


def cell_models(netlist, work):
    # The kit ships RVT models only, so each module is repeated for every threshold that the
    # netlist uses. Register outputs get 10 ps of delay: with zero-delay clock buffers and gates,
    # a register behind a deeper clock path would otherwise capture its neighbour's new value.
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckFailed("FLOW_HOME is not set")
    kit_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    texts = [open(require_file(os.path.join(kit_dir, name))).read() for name in KIT_FILES]

    with open(netlist) as source:
        suffixes = sorted(set(re.findall(r"^\s*\w+_ASAP7_75t_([A-Z]+)\s", source.read(), re.M)))
    if not suffixes:
        raise CheckFailed(f"{netlist} has no ASAP7 cells")

    def delay_register(match):
        module = match.group(0)
        if "altos_dff" not in module:
            return module
        delayed, count = re.subn(r"\bbuf \((QN?),", r"buf #0.01 (\1,", module)
        if count == 0:
            raise CheckFailed(f"no register output found in {module.split('(')[0]}")
        return delayed

    path = os.path.join(work, "cells.v")
    with open(path, "w") as out:
        for suffix in suffixes:
            for text in texts:
                text = re.sub(r"\bmodule (\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{suffix}", text)
                out.write(re.sub(r"\bmodule\b.*?\bendmodule\b", delay_register, text, flags=re.S))
                out.write("\n")
    return path


def macro_models():
    with open(os.path.join(ROOT, "design.json")) as source:
        macros = json.load(source)["macros"]
    return macros, [require_file(os.path.join(ROOT, "tb", "models", f"{name}.v")) for name in macros]


def simulate(name, top, sources, work, timeout, options=(), plusargs=()):
    require_tool("iverilog")
    require_tool("vvp")
    program = os.path.join(work, f"{name}.vvp")
    compile_log = os.path.join(work, f"{name}_compile.log")
    run(["iverilog", "-g2012", "-s", top, "-I", work, "-o", program] + list(options) + sources, compile_log, timeout)
    with open(compile_log) as log:
        for line in log:
            if "sorry: ifnone with an edge-sensitive path" not in line:
                print(line, end="")
    run_log = os.path.join(work, f"{name}.log")
    run(["vvp", "-n", program] + list(plusargs), run_log, timeout)
    with open(run_log) as log:
        lines = log.read().splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    passed = [line for line in lines if line == "RESULT PASS"]
    for line in lines:
        if line.startswith(("FAIL", "NOTE", "RESULT")):
            print(line)
    if failures or len(passed) != 1:
        raise CheckFailed(f"{len(failures)} FAIL lines and {len(passed)} RESULT PASS lines (log {run_log})")


def main(tool, body):
    try:
        body()
    except CheckFailed as error:
        print(f"{tool}: FAIL {error}")
        sys.exit(1)
    print(f"{tool}: PASS")
