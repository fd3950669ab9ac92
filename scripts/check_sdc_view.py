import argparse
import os
import re

from check_tools import CheckError, fail, finish, run

# Both sessions load the same database, corners and parasitics, and the view holds the budgets to
# 0.1 fs, so the slacks should agree exactly. The tolerance only covers the figures' rounding.
TOLERANCE_PS = 0.1
FORBIDDEN = (
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"/opt/"), "names a path under /opt"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the sign-off arrival procedures"),
)


def read_figures(path):
    """{figure: value} from a figures file, whose lines end with the value."""
    figures = {}
    try:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2:
                    figures[" ".join(words[:-1])] = words[-1]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not any(name.startswith("worst setup slack") for name in figures):
        raise CheckError(f"{path} holds no slack")
    return figures


def differences(constraints, view):
    found = []
    for name in sorted(set(constraints) | set(view)):
        if name not in view:
            found.append(f"{name}: {constraints[name]} in the constraints, missing in the view")
        elif name not in constraints:
            found.append(f"{name}: {view[name]} in the view, missing in the constraints")
        elif "slack" in name:
            if abs(float(view[name]) - float(constraints[name])) > TOLERANCE_PS:
                found.append(f"{name}: view {view[name]} ps, constraints {constraints[name]} ps")
        elif view[name] != constraints[name]:
            found.append(f"{name}: view {view[name]}, constraints {constraints[name]}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--constraints", required=True, help="figures of the mode's constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()
    key = f"sdc_view_{arguments.mode}"
    os.makedirs(arguments.work, exist_ok=True)

    # STANDALONE TEXT
    try:
        with open(arguments.sdc) as text:
            lines = text.read().splitlines()
    except OSError as error:
        fail(key, f"cannot read {arguments.sdc}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        for pattern, problem in FORBIDDEN:
            if pattern.search(line):
                fail(key, f"{arguments.sdc}:{number} {problem}")
    budgets = sum(1 for line in lines if line.startswith(("set_input_delay", "set_output_delay")))
    referenced = sum(1 for line in lines if line.startswith(("set_input_delay", "set_output_delay"))
                     and "-reference_pin" in line)
    print(f"{arguments.sdc}: {len(lines)} lines, {budgets} port delays, {referenced} of them from a reference register")

    # READ BACK ALONE
    view_figures = os.path.join(arguments.work, "view_figures.txt")
    session = os.path.join(arguments.work, "session.log")
    if os.path.exists(view_figures):
        os.remove(view_figures)
    os.environ.update(VIEW_SDC=arguments.sdc, VIEW_FIGURES=view_figures)
    try:
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", arguments.threads, "scripts/sdc_view_timing.tcl"],
            session, timeout=1800)
        constraints = read_figures(arguments.constraints)
        view = read_figures(view_figures)
    except CheckError as error:
        fail(key, str(error))

    print(f"{'figure':64} {'constraints':>12} {'view':>12}")
    for name in sorted(constraints):
        print(f"{name:64} {constraints[name]:>12} {view.get(name, '-'):>12}")
    found = differences(constraints, view)
    for problem in found:
        print(f"differs: {problem}")
    if found:
        fail(key, found[0] + (f" (and {len(found) - 1} more)" if len(found) > 1 else ""))

    setup = min(float(value) for name, value in view.items() if name.startswith("worst setup slack"))
    hold = min(float(value) for name, value in view.items() if name.startswith("worst hold slack"))
    exceptions = sum(int(value) for name, value in view.items() if name.startswith("exception "))
    finish(key, True, f"setup {setup:+.1f} ps, hold {hold:+.1f} ps, {view['endpoints with a setup path']} endpoints, "
                      f"{exceptions} objects under exceptions and case analysis, as the constraints within {TOLERANCE_PS} ps")


if __name__ == "__main__":
    main()
