#!/usr/bin/env python3
"""Windows that sign-off's DRC would draw for each seed, read from runs stopped before the deck."""
import argparse
import hashlib
import math
import os
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

from drc_windows import window_cells


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse_seeds(text):
    seeds = []
    for part in text.replace(",", " ").split():
        if part == "default":
            seeds.append(part)
        elif "-" in part:
            first, last = (int(value) for value in part.split("-"))
            seeds += [str(seed) for seed in range(first, last + 1)]
        else:
            seeds.append(str(int(part)))
    return list(dict.fromkeys(seeds))


def read_table(path, layout):
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            seed, digest, count, seconds, cells = line.rstrip("\n").split("\t")
            if digest != layout:
                sys.exit(f"{path}: seed {seed} was screened on another GDS; give this layout a table of its own")
            rows[seed] = cells
    return rows


# The run's klayout children leave its process group but stay in its session, so the whole session
# is stopped, each process by its id.
def session_processes(session):
    found = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[3]) == session:
            found.append(int(entry))
    return found


def stop_session(process):
    for sig in (signal.SIGTERM, signal.SIGKILL):
        for pid in session_processes(process.pid):
            try:
                os.kill(pid, sig)
            except ProcessLookupError:
                pass
        try:
            process.wait(timeout=10)
        except subprocess.TimeoutExpired:
            continue
        deadline = time.time() + 10
        while session_processes(process.pid) and time.time() < deadline:
            time.sleep(0.5)
        if not session_processes(process.pid):
            return


def deck_started(drc_dir):
    try:
        return any(name.endswith(".log.cmd") for name in os.listdir(drc_dir))
    except FileNotFoundError:
        return False


ACTIVE = set()
STOPPING = threading.Event()


def screen(seed, args, expected, mapping_lock):
    if STOPPING.is_set():
        return seed, None, 0.0, "not started, the screen was stopped"
    out = os.path.join(args.work, f"seed_{seed}")
    log_path = os.path.join(args.work, f"seed_{seed}.log")
    command = [args.signoff, "run", args.config, "--only", "drc", "-j", str(args.jobs), "--out", out]
    if seed != "default":
        command += ["--seed", seed]
    for define in args.define:
        command += ["-D", define]
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    ACTIVE.add(process)
    drc_dir = os.path.join(out, "drc")
    outcome = None
    while outcome is None:
        time.sleep(1)
        if deck_started(drc_dir):
            outcome = "deck"
        elif process.poll() is not None:
            outcome = f"the run ended (exit {process.returncode}) before its deck started, see {log_path}"
        elif time.time() - start > args.timeout:
            outcome = f"no deck after {args.timeout} s, see {log_path}"
    stop_session(process)
    ACTIVE.discard(process)
    seconds = time.time() - start
    if outcome != "deck":
        return seed, None, seconds, outcome

    # the deck starts once every window file is written
    with mapping_lock:
        try:
            cells = window_cells(drc_dir, args.columns, args.rows)
        except SystemExit as error:
            return seed, None, seconds, str(error)
    if len(cells) != expected:
        return seed, None, seconds, f"{len(cells)} window files, not {expected}"
    if len(set(cells)) != len(cells):
        return seed, None, seconds, "two window files map to one window"
    if not args.keep:
        shutil.rmtree(out)
    return seed, cells, seconds, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration, from the project's root")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the configuration's [vars]")
    parser.add_argument("--gds", required=True, help="the GDS that the configuration reads, whose hash keys the table")
    parser.add_argument("--seeds", required=True, help="seeds and ranges, such as 'default 1-60'")
    parser.add_argument("--grid", default="38x19", help="columns x rows of the die's windows")
    parser.add_argument("--parallel", type=int, default=3, help="stopped runs side by side")
    parser.add_argument("--jobs", type=int, default=1, help="cores of each run")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for a run to reach its deck")
    parser.add_argument("--work", required=True, help="folder of the stopped runs")
    parser.add_argument("--table", required=True, help="seed and window table, added to as seeds finish")
    parser.add_argument("--keep", action="store_true", help="keep the stopped runs' window files")
    parser.add_argument("--signoff", default="signoff")
    args = parser.parse_args()

    args.columns, args.rows = (int(value) for value in args.grid.split("x"))
    windows = args.columns * args.rows
    # sign-off's sample: 36 windows or a fifth of the die's, whichever is more
    expected = max(36, math.ceil(windows / 5)) if windows > 36 else windows
    if not os.path.isfile(args.gds):
        sys.exit(f"{args.gds} not found")
    layout = sha256(args.gds)
    done = read_table(args.table, layout)
    todo = [seed for seed in parse_seeds(args.seeds) if seed not in done]
    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.table):
        with open(args.table, "w") as handle:
            handle.write(f"# windows drawn by each seed; {args.config} {' '.join(args.define)}; GDS {args.gds}\n"
                         "# seed\tGDS SHA-256\twindows\tseconds\tcolumn,row of each window\n")
    print(f"screen: {len(todo)} seeds to run, {len(done)} already in {args.table}", flush=True)

    # a screen that is stopped itself stops its runs first
    def interrupted(number, frame):
        STOPPING.set()
        for process in list(ACTIVE):
            stop_session(process)
        sys.exit(f"screen: stopped by signal {number}")
    signal.signal(signal.SIGTERM, interrupted)
    signal.signal(signal.SIGINT, interrupted)

    table_lock, mapping_lock = threading.Lock(), threading.Lock()
    failed = []

    def run(seed):
        seed, cells, seconds, error = screen(seed, args, expected, mapping_lock)
        with table_lock:
            if error:
                failed.append(seed)
                print(f"seed {seed}: FAIL after {seconds:.0f} s, {error}", flush=True)
                return
            with open(args.table, "a") as handle:
                text = " ".join(f"{column},{row}" for column, row in sorted(cells))
                handle.write(f"{seed}\t{layout}\t{len(cells)}\t{seconds:.0f}\t{text}\n")
            print(f"seed {seed}: {len(cells)} windows in {seconds:.0f} s", flush=True)

    with ThreadPoolExecutor(max_workers=args.parallel) as pool:
        list(pool.map(run, todo))

    screened = len(read_table(args.table, layout))
    if failed:
        print(f"screen: FAIL, no windows for seeds {' '.join(failed)}; {screened} seeds in the table")
        return 1
    print(f"screen: PASS, {screened} seeds in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
