#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"POWER ACTIVITY FAIL: {message}")
    sys.exit(1)


def simulate(args, name, plusargs):
    log = args.build / f"{name}.log"
    command = [str(args.binary), f"+verilator+seed+{args.seed}", f"+period_ns={args.period}"] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"{args.binary} not found")
    except subprocess.TimeoutExpired:
        fail(f"the {name} run went past {args.timeout} s")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout.splitlines():
        fail(f"the {name} run did not pass on the netlists, log {log}")
    return result.stdout


def window(args, name, output):
    match = re.search(r"^POWER WINDOW (\d+) (\d+)$", output, re.MULTILINE)
    if not match or "POWER WINDOW OPEN" in output:
        fail(f"the {name} run closed no window, log {args.build / (name + '.log')}")
    start = args.build / f"{name}_start.saif"
    trace = args.build / f"{name}_window.saif"
    result = subprocess.run([sys.executable, str(Path(__file__).parent / "window_saif.py"), str(start), str(trace),
                             str(args.build / f"{name}.saif")], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f"the {name} run's traces cannot be joined")
    start.unlink()
    trace.unlink()
    print(f"POWER ACTIVITY {name}: {int(match.group(1)) / 1000.0:.1f} ns to {int(match.group(2)) / 1000.0:.1f} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", type=Path, required=True, help="the pool bench built on the netlists")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    # IDLE
    # The bench prints its idle window only when the window has passed, so a
    # first run reads the two figures and a second one writes the trace.
    output = simulate(args, "idle_figures", ["+test=idle"])
    figures = dict(re.findall(r"^FIGURE (idle_start_ns|idle_end_ns) (\S+)$", output, re.MULTILINE))
    if set(figures) != {"idle_start_ns", "idle_end_ns"}:
        fail(f"the idle run printed no window, log {args.build / 'idle_figures.log'}")
    output = simulate(args, "idle", ["+test=idle", f"+power_from_ns={figures['idle_start_ns']}",
                                     f"+power_to_ns={figures['idle_end_ns']}", f"+power_saif={args.build / 'idle'}"])
    window(args, "idle", output)

    # WORKLOAD
    output = simulate(args, "workload", ["+test=workload", "+patterns=1", "+power_throughput_window",
                                         f"+power_saif={args.build / 'workload'}"])
    window(args, "workload", output)


if __name__ == "__main__":
    main()
