import argparse
import json
import os
import subprocess
import sys

from sim_models import sram_models

ICG_MODEL = "tb/fse_icg_cell.v"
TIME_LIMIT = 1800


def rtl_files(design, rtl_dir):
    with open(design) as stream:
        files = json.load(stream)["files"]
    return [os.path.join(rtl_dir, os.path.relpath(path, "rtl")) for path in files]


def run(name, command, log):
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            return f"timed out after {TIME_LIMIT} s"
        except FileNotFoundError as problem:
            return f"cannot start {problem.filename}"
    if done.returncode != 0:
        return f"{name} exited with {done.returncode}"
    return None


def simulate(work, label, bench, files):
    binary = os.path.join(work, f"{label}.vvp")
    compile_log = os.path.join(work, f"{label}.compile.log")
    run_log = os.path.join(work, f"{label}.log")
    for path in files:
        if not os.path.isfile(path):
            return "FAIL", f"{path} is missing"
    problem = run("iverilog", ["iverilog", "-g2012", "-s", bench, "-o", binary] + files, compile_log)
    if problem:
        return "FAIL", f"{problem}, see {compile_log}"
    problem = run("vvp", ["vvp", "-n", binary], run_log)
    with open(run_log) as stream:
        lines = [line.strip() for line in stream if "XCHECK" in line]
    passed = [line for line in lines if line.startswith("XCHECK PASS")]
    failed = [line for line in lines if "XCHECK FAIL" in line]
    if problem or failed or not passed:
        return "FAIL", (failed[0] if failed else problem or "no verdict") + f", see {run_log}"
    return "PASS", passed[-1].replace("XCHECK PASS ", "")


def netlist_problem(path):
    if not path:
        return "no netlist given"
    if not os.path.isfile(path):
        return f"no netlist at '{path}'"
    try:
        with open(path) as stream:
            stream.read(1)
    except OSError as problem:
        return f"cannot read '{path}', {problem.strerror}"
    return None


def models(work, label, netlists, srams):
    out = os.path.join(work, f"{label}_cells.v")
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "cell_models.py"), "--out", out,
               "--given", ICG_MODEL] + [item for path in srams for item in ("--given", path)] + netlists
    problem = run("cell_models", command, os.path.join(work, f"{label}_cells.log"))
    return out, problem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for a scratch copy")
    parser.add_argument("--engine-netlist", default="")
    parser.add_argument("--top-netlist", default="")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    work = arguments.work
    bank, fault_list = sram_models(os.path.join(work, "models"))
    engine_rtl = rtl_files("designs/fse_engine.json", arguments.rtl)
    top_rtl = rtl_files("design.json", arguments.rtl)
    package = os.path.join(arguments.rtl, "fse_pkg.sv")
    results = []

    results.append(("fse_engine", "RTL", *simulate(work, "engine_rtl", "fse_engine_xcheck_tb",
                                                   engine_rtl + [bank, ICG_MODEL, "tb/fse_engine_xcheck_tb.sv"])))
    results.append(("fse_top", "RTL", *simulate(work, "top_rtl", "fse_top_xcheck_tb",
                                                top_rtl + [bank, fault_list, ICG_MODEL, "tb/fse_top_xcheck_tb.sv"])))

    # synthesized netlists
    engine_netlist = arguments.engine_netlist
    top_netlist = arguments.top_netlist
    engine_problem = netlist_problem(engine_netlist)
    top_problem = netlist_problem(top_netlist)
    if engine_problem:
        results.append(("fse_engine", "netlist", "FAIL", engine_problem))
    else:
        cells, problem = models(work, "engine_netlist", [engine_netlist], [bank])
        verdict = ("FAIL", problem) if problem else simulate(
            work, "engine_netlist", "fse_engine_xcheck_tb",
            [package, engine_netlist, cells, bank, ICG_MODEL, "tb/fse_engine_xcheck_tb.sv"])
        results.append(("fse_engine", os.path.basename(engine_netlist), *verdict))
    if top_problem or engine_problem:
        results.append(("fse_top", "netlist", "FAIL", top_problem or "no engine netlist to simulate inside the top"))
    else:
        cells, problem = models(work, "top_netlist", [top_netlist, engine_netlist], [bank, fault_list])
        verdict = ("FAIL", problem) if problem else simulate(
            work, "top_netlist", "fse_top_xcheck_tb",
            [package, top_netlist, engine_netlist, cells, bank, fault_list, ICG_MODEL, "tb/fse_top_xcheck_tb.sv"])
        results.append(("fse_top", f"{os.path.basename(top_netlist)} with the engine's", *verdict))

    print(f"{'level':<12}{'design':<34}{'result':<9}detail")
    for level, design, verdict, detail in results:
        print(f"{level:<12}{design:<34}{verdict:<9}{detail}")
    if len(results) < 4 or any(verdict != "PASS" for _level, _design, verdict, _detail in results):
        sys.exit("xcheck: FAIL")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
