#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reader_probe.py : repeat a sign-off RTL reader script and count its crashes
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

# Each copy writes these outputs into a folder of its own, so that runs at
# the same time share no file.
OUTPUT_COMMANDS = ("write_json", "write_verilog", "write_rtlil", "write_blif", "tee")


# The command line that the sign-off command saved beside the script gives
# the folder to run in.
def read_command_folder(cmd_file):
    """Folder that the sign-off command ran the reader in (cd DIR && ...)."""
    text = open(cmd_file).read().strip()
    match = re.match(r"cd\s+(\S+)\s+&&\s+yosys\b", text)
    if not match:
        raise ValueError(f"{cmd_file}: unexpected command line: {text[:120]}")
    return match.group(1)


def retarget(script_text, run_dir):
    """Copy of the script whose output files lie in run_dir."""
    lines = []
    for line in script_text.splitlines():
        words = line.split()
        if words and words[0] in OUTPUT_COMMANDS and len(words) >= 2:
            target = words[-1]
            words[-1] = os.path.join(run_dir, os.path.basename(target))
            line = " ".join(words)
        lines.append(line)
    return "\n".join(lines) + "\n"


def one_run(index, script_text, work_root, folder, threads, timeout):
    run_dir = os.path.join(work_root, f"run{index:03d}")
    os.makedirs(run_dir, exist_ok=True)
    script = os.path.join(run_dir, "reader.ys")
    with open(script, "w") as handle:
        handle.write(retarget(script_text, run_dir))
    env = dict(os.environ)
    env.pop("YOSYS_MAX_THREADS", None)
    if threads != "default":
        env["YOSYS_MAX_THREADS"] = threads
    start = time.time()
    with open(os.path.join(run_dir, "reader.log"), "w") as log:
        try:
            proc = subprocess.run(["yosys", "-s", script], cwd=folder, env=env,
                                  stdout=log, stderr=subprocess.STDOUT,
                                  timeout=timeout)
            code = proc.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return index, code, time.time() - start


# A measurement, not a check: the exit is 0 once every run has ended,
# however it ended, and 1 when the script cannot be read or a run could not
# start or timed out.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("script", help="reader script written by the sign-off command (.ys)")
    parser.add_argument("--runs", type=int, default=40)
    parser.add_argument("--parallel", type=int, default=8)
    parser.add_argument("--threads", default="default",
                        help="'default' or the value of YOSYS_MAX_THREADS")
    parser.add_argument("--work", required=True, help="folder for the copies and logs")
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()

    cmd_file = re.sub(r"\.ys$", ".log.cmd", args.script)
    try:
        folder = read_command_folder(cmd_file)
        script_text = open(args.script).read()
    except (OSError, ValueError) as error:
        print(f"reader_probe: cannot read the reader script: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.work, exist_ok=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = [pool.submit(one_run, i, script_text, args.work, folder,
                               args.threads, args.timeout)
                   for i in range(args.runs)]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
    results.sort()

    failed_to_finish = 0
    counts = {}
    for index, code, seconds in results:
        print(f"run {index:03d} exit {code} {seconds:.1f} s")
        counts[code] = counts.get(code, 0) + 1
        if code == "timeout":
            failed_to_finish += 1
    crashes = sum(n for code, n in counts.items()
                  if isinstance(code, int) and (code < 0 or code >= 128))
    times = [seconds for _, code, seconds in results if code == 0]
    span = f"{min(times):.0f} to {max(times):.0f} s" if times else "none passed"
    print(f"summary: script {args.script}, threads {args.threads}, "
          f"{args.runs} runs, {args.parallel} at a time: "
          f"{counts.get(0, 0)} exit 0, {crashes} crashed (signal), "
          f"other ends {sorted((str(k), v) for k, v in counts.items() if k != 0 and not (isinstance(k, int) and (k < 0 or k >= 128)))}, "
          f"passing runs took {span}")
    return 1 if failed_to_finish else 0


if __name__ == "__main__":
    sys.exit(main())
