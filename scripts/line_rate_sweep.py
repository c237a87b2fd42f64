#!/usr/bin/env python3
# Line-rate sweep over stream variants

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time


def queue_switch():
    for beats in (2, 3):
        for queues in (3, 4, 6, 7):
            for size in range(3992, 4057, 8):
                for seed in range(1, 9):
                    yield (f"+test=line_rate_queue_switch +segment_beats={beats} +queues={queues} "
                           f"+pdu_bytes={size} +seed={seed}")


def many_commands():
    for seed in range(1, 97):
        for commands, banks in ((3, "one"), (4, "one"), (4, "both"), (8, "both")):
            yield f"+test=line_rate_many_commands +commands={commands} +banks={banks} +seed={seed}"


def two_commands(extra):
    def cases():
        for size in ((32,) if extra else (32, 40)):
            for first in range(32):
                for second in range(32):
                    yield f"+test=line_rate_two_commands +pdu_bytes={size} +offsets={first},{second}{extra}"
    return cases


def relayed():
    for size in range(24, 129):
        yield f"+test=line_rate_relayed +pdu_bytes={size}"


SETS = {
    "queue_switch": queue_switch,
    "many_commands": many_commands,
    "two_commands": two_commands(""),
    "two_commands_b44": two_commands(" +b_delay_min=44 +b_delay_max=44"),
    "two_commands_own_segments": two_commands(" +segment_beats=1 +b_delay_min=10 +b_delay_max=10"),
    "relayed": relayed,
}


def run_one(bench, args, log_dir, period):
    name = re.sub(r"[^A-Za-z0-9_.-]+", "_", args.replace("+test=", "")).strip("_")
    log = os.path.join(log_dir, name + ".log")
    start = time.time()
    with open(log, "w") as out:
        subprocess.run([bench, "+verilator+seed+1"] + args.split() + [f"+period_ns={period}"],
                       stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = open(log).read()
    figures = re.findall(r"^FIGURE (\S+_gbps) (\S+)$", text, re.M)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    places = {name: (slots, offsets) for name, slots, offsets in
              re.findall(r"^(\S+): slots (\S+), buffer offsets (\S+)$", text, re.M)}
    return args, figures, verdicts[-1] if verdicts else "none", seconds, places, log


def main():
    parser = argparse.ArgumentParser(description="Run bench variants and give each one's rate figures.")
    parser.add_argument("bench", help="the bench binary (make line-rate builds it as BENCH_DIR/obj/nrx_tb)")
    parser.add_argument("cases", help="a file of bench plusargs, one run a line, or one of: " + ", ".join(SETS))
    parser.add_argument("out", help="folder for the logs and results.tsv")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--period", default="1.0", help="clk_core period in ns")
    options = parser.parse_args()

    # read or build the cases
    if options.cases in SETS:
        cases = list(SETS[options.cases]())
    else:
        cases = [line.strip() for line in open(options.cases) if line.strip()]
    log_dir = os.path.join(options.out, "logs")
    os.makedirs(log_dir, exist_ok=True)
    print(f"sweep: {len(cases)} runs of {options.cases}, {options.jobs} at a time", flush=True)

    # run them, one results line a figure
    missing = []
    rates = []
    with open(os.path.join(options.out, "results.tsv"), "w") as results, \
            concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results.write("plusargs\tfigure\tgbps\tverdict\tseconds\tslots\toffsets\n")
        futures = [pool.submit(run_one, options.bench, args, log_dir, options.period) for args in cases]
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            args, figures, verdict, seconds, places, log = future.result()
            if not figures or verdict == "none":
                missing.append(log)
            for name, value in figures:
                slots, offsets = places.get(name[:-len("_gbps")], ("", ""))
                results.write(f"{args}\t{name}\t{value}\t{verdict}\t{seconds:.1f}\t{slots}\t{offsets}\n")
                rates.append((float(value), args, name))
            results.flush()
            lowest = min((float(value) for _, value in figures), default=None)
            rate = "no figure" if lowest is None else f"lowest {lowest:.1f} Gb/s"
            print(f"sweep: {done}/{len(cases)} {args}: {rate}, {verdict}, {seconds:.0f} s", flush=True)

    # lowest and highest of the sweep
    if rates:
        rates.sort()
        print(f"sweep: {len(rates)} figures from {rates[0][0]:.1f} to {rates[-1][0]:.1f} Gb/s")
        print(f"sweep: lowest {rates[0][0]:.1f} Gb/s, {rates[0][2]}, {rates[0][1]}")
    if missing:
        for log in missing:
            print(f"sweep: no FIGURE line or no verdict in {log}")
        print(f"sweep: FAIL, {len(missing)} of {len(cases)} runs gave no figure or no verdict")
        sys.exit(1)
    print(f"sweep: PASS, every one of {len(cases)} runs gave its figures")


main()
