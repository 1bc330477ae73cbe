#!/usr/bin/env python3
# ============================================================================
# memory_test_runs.py : run the memory test bench entries and judge them
# ============================================================================

import argparse
import concurrent.futures
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

FAULT_LINE = re.compile(r"expected: (.*)$", re.M)
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\S+)$", re.M)
FAULT_PLUSARG = re.compile(r"^\+(fault_|expect_result=)")
# A run is named after its plusargs, cut as the sign-off cuts them
NAME_LENGTH = 100


def entries_from_config(path, top, without_faults):
    config = tomllib.loads(Path(path).read_text())
    for bench in config.get("extra_bench", []):
        if bench.get("top") == top:
            entries = []
            for plusargs in bench["plusargs"]:
                name = plusargs.replace(" +", ",").lstrip("+")[:NAME_LENGTH]
                if without_faults:
                    plusargs = " ".join(word for word in plusargs.split() if not FAULT_PLUSARG.match(word))
                entries.append((name, plusargs))
            return entries
    raise SystemExit(f"memory_test_runs: {path} has no extra_bench with top {top}")


def entries_from_list(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        name, _, plusargs = line.partition(" ")
        if not plusargs.strip():
            raise SystemExit(f"memory_test_runs: {path}:{number}: a run needs a name and plusargs")
        entries.append((name, plusargs.strip()))
    if not entries:
        raise SystemExit(f"memory_test_runs: {path} lists no run")
    return entries


# A run passes when its last line is BENCH PASS, no line says BENCH FAIL or
# reports an error, and the binary exits 0 within its time
def judge(binary, out, name, plusargs, period, timeout):
    log = out / f"{name}.log"
    command = [str(binary), *plusargs.split(), f"+period_ns={period}"]
    (out / f"{name}.log.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        text += f"\nmemory_test_runs: timed out after {timeout} s\n"
        code = -1
    seconds = time.monotonic() - start
    log.write_text(text)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    failed = (code != 0 or not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text
              or "%Error" in text or "ERROR" in text)
    expected = "; ".join(FAULT_LINE.findall(text))
    figures = " ".join(f"{key}={value}" for key, value in FIGURE_LINE.findall(text))
    return name, not failed, seconds, expected, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--config", help="sign-off configuration whose extra bench gives the runs")
    source.add_argument("--list", help="file of runs, a name and plusargs on each line")
    parser.add_argument("--top", default="memory_test_tb")
    parser.add_argument("--period", default="8.51")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--without-faults", action="store_true",
                        help="leave out the fault plusargs, for macro models that take no fault")
    parser.add_argument("--plusargs", default="", help="plusargs added to every run")
    arguments = parser.parse_args()

    binary = Path(arguments.binary)
    if not binary.is_file():
        raise SystemExit(f"memory_test_runs: no bench binary {binary}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if arguments.config:
        entries = entries_from_config(arguments.config, arguments.top, arguments.without_faults)
    else:
        entries = entries_from_list(arguments.list)
    entries = [(name, f"{plusargs} {arguments.plusargs}".strip()) for name, plusargs in entries]
    names = [name for name, _ in entries]
    if len(set(names)) != len(names):
        raise SystemExit("memory_test_runs: two runs have the same name")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: judge(binary, out, entry[0], entry[1], arguments.period,
                                                    arguments.timeout), entries))

    passed = 0
    total_seconds = 0.0
    summary = []
    for name, ok, seconds, expected, figures in results:
        passed += ok
        total_seconds += seconds
        line = f"{'pass' if ok else 'FAIL'}  {seconds:6.1f} s  {name}"
        if expected:
            line += f"  [{expected}]"
        if figures:
            line += f"  [{figures}]"
        summary.append(line)
    summary.append(f"{len(results)} runs, {total_seconds:.1f} s of run time in all")
    summary.append(f"{passed} passed, {len(results) - passed} failed")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
