#!/usr/bin/env python3
"""Mutants of the STATUS error flags in l2t_registers, each built into the testbench and run."""
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
REGISTERS = "rtl/l2t_registers.sv"
MODELS = ["sim/fakeram_256x128.v", "sim/fakeram7_256x32.v", "sim/ICGx2_ASAP7_75t_L.sv"]
BENCH = ["tb/arles_l2t_tb_pkg.sv", "tb/arles_l2t_tb.sv"]
FIRST_RUNS = ["registers", "core_reset", "reg_reset", "bad_words", "full_bucket"]
RUN_SECONDS = 120

MIRROR_NEXT = "mirror_error <= (|mirror_error_event) | (mirror_error & !(status_write & bridge_wdata[2]));"
STREAM_NEXT = "stream_drop <= (|stream_drop_event) | (stream_drop & !(status_write & bridge_wdata[3]));"
STATUS_WRITE = "assign status_write = write & (word_address == ADDRESS_STATUS);"
STATUS_READ = "ADDRESS_STATUS: read_value = {28'd0, stream_drop, mirror_error, cmd_busy, clear_done};"
MIRROR_RESET = "mirror_error <= 1'b0;"
STREAM_RESET = "stream_drop <= 1'b0;"


def mutants():
    """(name, term, text, replacement); the text must stand exactly once in the RTL."""
    table = []

    def add(name, term, text, replacement):
        table.append((name, term, text, replacement))

    # set terms
    for flag, line, event, width in (("mirror", MIRROR_NEXT, "mirror_error_event", 8),
                                     ("stream", STREAM_NEXT, "stream_drop_event", 4)):
        add(f"{flag}_set_0", f"{flag} set term stuck at 0", line, line.replace(f"(|{event})", "1'b0"))
        add(f"{flag}_set_1", f"{flag} set term stuck at 1", line, line.replace(f"(|{event})", "1'b1"))
        add(f"{flag}_set_lone", f"{flag} set term by a lone event alone", line,
            line.replace(f"(|{event})", f"($onehot({event}))"))
        for index in range(width):
            mask = ((1 << width) - 1) & ~(1 << index)
            add(f"{flag}_set_without_{index}", f"{flag} set term without {event}[{index}]", line,
                line.replace(f"(|{event})", f"(|({event} & {width}'h{mask:x}))"))

    # clear terms
    for flag, line, bit, other in (("mirror", MIRROR_NEXT, 2, 3), ("stream", STREAM_NEXT, 3, 2)):
        clear = f"(status_write & bridge_wdata[{bit}])"
        register = "mirror_error" if flag == "mirror" else "stream_drop"
        event = "mirror_error_event" if flag == "mirror" else "stream_drop_event"
        add(f"{flag}_clear_0", f"{flag} clear term stuck at 0", line, line.replace(clear, "1'b0"))
        add(f"{flag}_clear_1", f"{flag} clear term stuck at 1", line, line.replace(clear, "1'b1"))
        add(f"{flag}_clear_bit_{other}", f"{flag} clear term on write data bit {other}", line,
            line.replace(f"bridge_wdata[{bit}]", f"bridge_wdata[{other}]"))
        add(f"{flag}_clear_wins", f"{flag} clear term over the set term at one edge", line,
            f"{register} <= ((|{event}) | {register}) & !{clear};")
        add(f"{flag}_hold_0", f"{flag} hold term stuck at 0", line, line.replace(f"({register} & ", "(1'b0 & "))

    # write qualifier and address
    add("status_write_any_address", "address qualifier stuck at 1", STATUS_WRITE,
        "assign status_write = write;")
    add("status_write_not_status", "address compare inverted", STATUS_WRITE,
        STATUS_WRITE.replace("==", "!="))
    add("status_write_on_read", "write qualifier taken from any access", STATUS_WRITE,
        STATUS_WRITE.replace("write &", "access &"))
    add("status_write_0", "write qualifier stuck at 0", STATUS_WRITE, "assign status_write = 1'b0;")
    for index in range(14):
        add(f"status_address_bit_{index}", f"address compare with word address bit {index} inverted", STATUS_WRITE,
            STATUS_WRITE.replace("ADDRESS_STATUS", f"(ADDRESS_STATUS ^ 14'h{1 << index:x})"))

    # read select
    for bit, register in ((2, "mirror_error"), (3, "stream_drop")):
        for value in (0, 1):
            add(f"read_bit_{bit}_{value}", f"read select of bit {bit} stuck at {value}", STATUS_READ,
                STATUS_READ.replace(f" {register},", f" 1'b{value},"))
        add(f"read_bit_{bit}_inverted", f"read select of bit {bit} inverted", STATUS_READ,
            STATUS_READ.replace(f" {register},", f" !{register},"))
    add("read_bits_swapped", "read select of bits 3 and 2 swapped", STATUS_READ,
        STATUS_READ.replace("stream_drop, mirror_error", "mirror_error, stream_drop"))

    # resets
    for flag, line in (("mirror", MIRROR_RESET), ("stream", STREAM_RESET)):
        register = line.split()[0]
        add(f"{flag}_reset_lost", f"{flag} reset lost", line, f"{register} <= {register};")
        add(f"{flag}_reset_1", f"{flag} reset value 1", line, line.replace("1'b0", "1'b1"))
    return table


# a change that no bench can see, so the check must report it as a survivor
EQUIVALENT = ("mirror_set_equivalent", "mirror set term written as a compare", MIRROR_NEXT,
              MIRROR_NEXT.replace("(|mirror_error_event)", "(mirror_error_event != 8'd0)"))


def design_runs():
    design = json.loads((ROOT / "design.json").read_text())
    runs = [argument[len("+test="):] for argument in design["bench"]["plusargs"] if argument.startswith("+test=")]
    return design["files"], FIRST_RUNS + [run for run in runs if run not in FIRST_RUNS]


def build(verilate, flags, folder, rtl_files):
    folder.mkdir(parents=True, exist_ok=True)
    command = (shlex.split(verilate) + shlex.split(flags) + ["--Mdir", str(folder / "obj"), "-o", "arles_l2t_tb"]
               + [str(ROOT / name) for name in MODELS] + rtl_files + [str(ROOT / name) for name in BENCH])
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = folder / "obj" / "arles_l2t_tb"
    if status != 0 or not binary.exists():
        raise RuntimeError(f"build failed in {folder}, see {folder / 'build.log'}")
    return binary


def run(binary, name, folder, seed, period):
    """None when the run passes, else what caught it."""
    log_path = folder / f"{name}.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([str(binary), f"+test={name}", f"+seed={seed}", f"+period_ns={period}"], cwd=ROOT,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return f"{name}: no end after {RUN_SECONDS} s"
    lines = log_path.read_text(errors="replace").splitlines()
    if "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines) and status == 0:
        return None
    first = next((line for line in lines if line.startswith("BENCH ERROR")), None)
    first = first or next((line for line in lines if "BENCH FAIL" in line), f"exit {status}")
    return f"{name}: {first}"


def judge(binary, runs, folder, seed, period):
    for name in runs:
        caught = run(binary, name, folder, seed, period)
        if caught:
            return caught
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilate", required=True, help="the simulator's build command")
    parser.add_argument("--flags", required=True, help="its options, as the testbench is built")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--period-ns", default="0.84")
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--equivalent", action="store_true", help="add a mutant that changes nothing")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    source = (ROOT / REGISTERS).read_text()
    files, runs = design_runs()
    if REGISTERS not in files:
        print(f"status mutants: {REGISTERS} is not in design.json")
        return 1
    table = mutants() + ([EQUIVALENT] if arguments.equivalent else [])
    if arguments.only:
        table = [entry for entry in table if entry[0] in arguments.only]
    missing = [name for name, _, text, _ in table if source.count(text) != 1]
    if missing:
        print(f"status mutants: the RTL does not hold the text of {' '.join(missing)} exactly once")
        return 1

    start = time.time()
    try:
        true_binary = build(arguments.verilate, arguments.flags, out / "true", [str(ROOT / name) for name in files])
    except RuntimeError as error:
        print(f"status mutants: {error}")
        return 1
    failed = [name for name in runs if run(true_binary, name, out / "true", arguments.seed, arguments.period_ns)]
    if failed:
        print(f"status mutants: the true RTL fails {' '.join(failed)}, see {out / 'true'}")
        return 1
    print(f"true RTL: {len(runs)} runs passed")

    survivors = []
    for name, term, text, replacement in table:
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        mutated = folder / "l2t_registers.sv"
        mutated.write_text(source.replace(text, replacement))
        rtl = [str(mutated) if file == REGISTERS else str(ROOT / file) for file in files]
        try:
            binary = build(arguments.verilate, arguments.flags, folder, rtl)
        except RuntimeError as error:
            print(f"status mutants: {error}")
            return 1
        caught = judge(binary, runs, folder, arguments.seed, arguments.period_ns)
        if caught:
            print(f"{name:28s} {term:58s} caught by {caught[:200]}")
        else:
            survivors.append(name)
            print(f"{name:28s} {term:58s} SURVIVED all {len(runs)} runs")

    caught_count = len(table) - len(survivors)
    print(f"status mutants: {caught_count} of {len(table)} caught in {time.time() - start:.0f} s")
    if survivors:
        print(f"status mutants FAIL: {' '.join(survivors)} survived")
        return 1
    print("status mutants PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
