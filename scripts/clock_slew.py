import argparse
import os
import re
import sys


def clock_path_limits(paths):
    limits = []
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"clock_slew: FAIL {path} is missing")
        with open(path) as stream:
            text = stream.read().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            command = line.split("#", 1)[0].strip()
            if not command.startswith("set_max_transition") or "-clock_path" not in command:
                continue
            values = [word for word in command.split()[1:] if re.fullmatch(r"[0-9]*\.?[0-9]+(e-?[0-9]+)?", word)]
            if len(values) != 1:
                sys.exit(f"clock_slew: FAIL cannot read the limit in {path}:{number}: {command}")
            limits.append((float(values[0]), f"{path}:{number}"))
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="*", default=[], help="CORNER:MODE:FILE from the flat run")
    arguments = parser.parse_args()

    limits = clock_path_limits(arguments.sdc)
    if not limits:
        print(f"clock_slew: no set_max_transition -clock_path in {' '.join(arguments.sdc)}, so there is no "
              "clock-path slew limit to measure")
        print("clock_slew: PASS, nothing to measure")
        return
    limit, site = min(limits)
    print(f"clock_slew: limit {limit:g} ps from {site}")
    if not arguments.sessions:
        sys.exit("clock_slew: FAIL a limit is set but no flat timing session was given")

    failures = 0
    print(f"{'corner':<7}{'mode':<7}{'pins':>8}{'worst ps':>10}{'over':>7}  worst pin")
    for session in arguments.sessions:
        corner, mode, path = session.split(":", 2)
        if not os.path.isfile(path):
            sys.exit(f"clock_slew: FAIL {path} is missing")
        slews = []
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slew":
                    try:
                        slews.append((float(fields[2]), fields[1]))
                    except (IndexError, ValueError):
                        sys.exit(f"clock_slew: FAIL cannot read '{line.strip()}' in {path}")
        if not slews:
            sys.exit(f"clock_slew: FAIL {path} has no clock network slews")
        worst, pin = max(slews)
        over = sum(1 for slew, _pin in slews if slew > limit)
        failures += over
        print(f"{corner:<7}{mode:<7}{len(slews):>8}{worst:>10.1f}{over:>7}  {pin}")
    if failures:
        sys.exit(f"clock_slew: FAIL {failures} clock pin slews over {limit:g} ps")
    print("clock_slew: PASS")


if __name__ == "__main__":
    main()
