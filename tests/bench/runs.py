import argparse
import json
import re
import sys
from pathlib import Path

OWN_PREFIX = "LANE PORTS"


# RUNS
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def write_runs(design, out, only):
    """One line of plusargs a run, as design.json gives them, with the first clock's period last."""
    config = json.load(open(design))
    period = config["clocks"][0]["period_ns"]
    rows = [entry for entry in config["bench"]["plusargs"] if not only or run_name(entry) in only]
    if only and len(rows) != len(only):
        missing = set(only) - {run_name(entry) for entry in rows}
        sys.exit(f"no run named {', '.join(sorted(missing))} in {design}")
    Path(out).write_text("".join(f"{entry} +period_ns={period:g}\n" for entry in rows))


def bench_files(design):
    print(" ".join(json.load(open(design))["bench"]["files"]))


# VERDICTS
def judge_run(log_path, status_path, errors):
    """The bench's verdict as the sign-off reads it, then the lane-port checker's own."""
    if not log_path.exists() or not status_path.exists():
        return "did not run"
    status = status_path.read_text().strip()
    lines = log_path.read_text(errors="replace").splitlines()
    messages = log_path.with_suffix(".err")
    if messages.exists():
        lines_err = messages.read_text(errors="replace").splitlines()
    else:
        lines_err = []
    failures = [line for line in lines if "BENCH FAIL" in line]
    reported = [line for line in lines + lines_err if errors.search(line)]
    own = [line for line in lines if line.startswith(OWN_PREFIX)]
    bench = [line for line in lines if line.strip() and not line.startswith(OWN_PREFIX)]
    if status == "timeout":
        return "timed out"
    if failures:
        return failures[0].strip()
    if reported:
        return reported[0].strip()
    if status != "0":
        return f"exit status {status}"
    if not bench or bench[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS" + (f": {bench[-1].strip()}" if bench else "")
    if not own:
        return "no lane-port verdict"
    if not own[-1].startswith(OWN_PREFIX + " PASS"):
        return own[-1]
    return None


def judge(folder, runs, errors):
    folder = Path(folder)
    errors = re.compile(errors)
    passed = failed = 0
    for number, plusargs in enumerate(Path(runs).read_text().splitlines()):
        name = run_name(" ".join(word for word in plusargs.split() if not word.startswith("+period_ns=")))
        log_path = folder / f"{number}.log"
        verdict = judge_run(log_path, folder / f"{number}.status", errors)
        if verdict is None:
            passed += 1
            own = [line for line in log_path.read_text().splitlines() if line.startswith(OWN_PREFIX)]
            print(f"PASS {name}: {own[-1][len(OWN_PREFIX + ' PASS '):]}")
        else:
            failed += 1
            print(f"FAIL {name}: {verdict}")
    if passed + failed == 0:
        print("FAIL no runs")
        failed = 1
    print(f"lane ports: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rows = commands.add_parser("runs")
    rows.add_argument("--design", required=True)
    rows.add_argument("--out", required=True)
    rows.add_argument("--only", nargs="*", default=[])
    files = commands.add_parser("files")
    files.add_argument("--design", required=True)
    verdicts = commands.add_parser("judge")
    verdicts.add_argument("--folder", required=True)
    verdicts.add_argument("--runs", required=True)
    verdicts.add_argument("--errors", required=True)
    args = parser.parse_args()

    if args.command == "runs":
        write_runs(args.design, args.out, args.only)
    elif args.command == "files":
        bench_files(args.design)
    else:
        sys.exit(0 if judge(args.folder, args.runs, args.errors) else 1)


if __name__ == "__main__":
    main()
