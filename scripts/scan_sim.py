import argparse
import os
import re
import subprocess
import sys

from sim_models import sram_models

ICG_MODEL = "tb/fse_icg_cell.v"
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
TIME_LIMIT = 3600


def run(command, log, environment=None):
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT,
                                  env=dict(os.environ, **(environment or {})))
        except subprocess.TimeoutExpired:
            return f"{command[0]} timed out after {TIME_LIMIT} s, see {log}"
        except FileNotFoundError:
            return f"cannot start {command[0]}"
    return None if done.returncode == 0 else f"{os.path.basename(command[0])} exited with {done.returncode}, see {log}"


def package_constant(name):
    with open("rtl/fse_pkg.sv") as stream:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", stream.read())
    if not match:
        sys.exit(f"scan-sim: FAIL no {name} in rtl/fse_pkg.sv")
    return match.group(1)


def find_line(log, pattern, last=True):
    with open(log) as stream:
        found = [line.strip() for line in stream if re.search(pattern, line)]
    return found[-1 if last else 0] if found else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--engine-odb", default="")
    parser.add_argument("--top-odb", default="")
    parser.add_argument("--engine-netlist", default="", help="a netlist to use instead of writing one")
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--plusarg", action="append", default=[], help="passed on to the simulation")
    arguments = parser.parse_args()

    work = arguments.work
    os.makedirs(work, exist_ok=True)
    srams = sram_models(os.path.join(work, "models"))
    results = []
    netlists = {}

    # netlists after scan stitching
    for level, odb, given in (("fse_engine", arguments.engine_odb, arguments.engine_netlist),
                              ("fse_top", arguments.top_odb, arguments.top_netlist)):
        if given:
            netlists[level] = (given, given)
            continue
        if not odb or not os.path.isfile(odb):
            results.append((level, "-", "FAIL", f"no layout database at '{odb}'"))
            continue
        netlist = os.path.join(work, f"{level}.v")
        problem = run(["openroad", "-no_init", "-exit", os.path.join(SCRIPTS, "write_netlist.tcl")],
                      os.path.join(work, f"{level}_netlist.log"), {"NETLIST_ODB": odb, "NETLIST_OUT": netlist})
        if problem:
            results.append((level, odb, "FAIL", problem))
            continue
        netlists[level] = (netlist, odb)

    for level, top_level in (("fse_engine", 0), ("fse_top", 1)):
        if level not in netlists or (top_level and "fse_engine" not in netlists):
            if level in netlists:
                results.append((level, netlists[level][1], "FAIL", "no engine netlist to simulate inside the top"))
            continue
        files = [netlists[level][0]] + ([netlists["fse_engine"][0]] if top_level else [])
        source = os.path.basename(netlists[level][1])

        # structure: chain order, length and inversions from the netlist
        chains = os.path.join(work, f"{level}_chains.txt")
        trace_log = os.path.join(work, f"{level}_chains.log")
        routing = ["--engines", package_constant("ENGINES"),
                   "--engine-chains", package_constant("ENGINE_SCAN_CHAINS")] if top_level else []
        problem = run([sys.executable, os.path.join(SCRIPTS, "scan_chains.py"), "--top", level, "--out", chains]
                      + routing + files, trace_log)
        with open(trace_log) as stream:
            print(stream.read().split("\n", 1)[1], end="")
        if problem:
            results.append((level, source, "FAIL", find_line(trace_log, "FAIL", last=False) or problem))
            continue

        # shift through every chain
        cells = os.path.join(work, f"{level}_cells.v")
        problem = run([sys.executable, os.path.join(SCRIPTS, "cell_models.py"), "--out", cells, "--given", ICG_MODEL]
                      + [item for path in srams for item in ("--given", path)] + files,
                      os.path.join(work, f"{level}_cells.log"))
        binary = os.path.join(work, f"{level}_scan.vvp")
        problem = problem or run(["iverilog", "-g2012", "-s", "fse_scan_tb", "-P", f"fse_scan_tb.TOP_LEVEL={top_level}",
                                  "-o", binary, "rtl/fse_pkg.sv"] + files + [cells] + srams
                                 + [ICG_MODEL, "tb/fse_scan_tb.sv"], os.path.join(work, f"{level}_scan.compile.log"))
        sim_log = os.path.join(work, f"{level}_scan.log")
        problem = problem or run(["vvp", "-n", binary, f"+chains={chains}"] + arguments.plusarg, sim_log)
        verdict = find_line(sim_log, r"SCAN (PASS|FAIL)") if os.path.isfile(sim_log) else ""
        if os.path.isfile(sim_log):
            with open(sim_log) as stream:
                table = [line for line in stream if re.match(r"^(chain|\d+)\s", line)]
            print("".join(table), end="")
        if problem or not verdict.startswith("SCAN PASS"):
            results.append((level, source, "FAIL", verdict or problem))
            continue
        results.append((level, source, "PASS", f"{find_line(trace_log, 'flops,')}; {verdict}"))

    print(f"\n{'level':<12}{'layout':<28}{'result':<8}detail")
    for level, source, verdict, detail in sorted(results, key=lambda result: result[0] != "fse_engine"):
        print(f"{level:<12}{os.path.basename(source):<28}{verdict:<8}{detail}")
    if len(results) < 2 or any(verdict != "PASS" for _level, _source, verdict, _detail in results):
        sys.exit("scan-sim: FAIL")
    print("scan-sim: PASS")


if __name__ == "__main__":
    main()
