#!/usr/bin/env python3
# ----------------------------------------------------------------------
# prove.py    Unbounded proof of an AIGER miter with ABC
# ----------------------------------------------------------------------

import argparse
import re
import signal
import subprocess
import sys
import threading
import time

# Depths in clock cycles, after phase abstraction has folded the two
# half-cycle steps of the model into one
INDUCTION_CYCLES = 8
SEARCH_CYCLES = 40
HARD_CONFLICTS = 30000


class Abc:
    # ABC sessions of one proof; stop() ends those still running
    def __init__(self, work, timeout):
        self.work = work
        self.timeout = timeout
        self.running = []
        self.stopped = False
        self.lock = threading.Lock()

    def run(self, name, commands):
        log = f"{self.work}.{name}.log"
        with open(log, "w") as out:
            with self.lock:
                if self.stopped:
                    return None
                process = subprocess.Popen(["yosys-abc", "-c", commands], stdout=out, stderr=subprocess.STDOUT)
                self.running.append(process)
            try:
                code = process.wait(timeout=self.timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                return None
        # A time-out, a crash or a stop leaves no verdict
        return open(log).read() if code == 0 else None

    def stop(self):
        with self.lock:
            self.stopped = True
            for process in self.running:
                if process.poll() is None:
                    process.kill()


def latches(text):
    # Latch count of the last print_stats line
    counts = re.findall(r"lat\s*=\s*(\d+)", text or "")
    return int(counts[-1]) if counts else None


def decide(abc, name, model):
    # Proof of a reduced model: a combinational check where no state is
    # left, else induction and its base case
    left = latches(abc.run(f"{name}.stats", f"read_aiger {model}; print_stats"))
    if left is None:
        return None
    if left == 0:
        text = abc.run(f"{name}.cec", f"read_aiger {model}; iprove")
        if text and "UNSATISFIABLE" in text:
            return "PROVED by signal correspondence, no state left"
        if text and "SATISFIABLE" in text:
            return "FAILED in cycle 0"
        return None
    text = abc.run(f"{name}.induction", f"read_aiger {model}; ind -F {INDUCTION_CYCLES}")
    if not (text and "Networks are equivalent" in text):
        return None
    text = abc.run(f"{name}.base", f"read_aiger {model}; bmc3 -F {INDUCTION_CYCLES}")
    failed = re.search(r"was asserted in frame (\d+)", text or "")
    if failed:
        return f"FAILED in cycle {failed.group(1)}"
    if text and f"No output asserted in {INDUCTION_CYCLES} frames" in text:
        return f"PROVED by induction of at most {INDUCTION_CYCLES} cycles on the {left} latches left"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="AIGER miter")
    parser.add_argument("work", help="prefix of the logs and the reduced models")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one ABC session")
    args = parser.parse_args()
    start = time.time()
    abc = Abc(args.work, args.timeout)

    def stop(number, frame):
        abc.stop()
        sys.exit(1)

    signal.signal(signal.SIGTERM, stop)

    # Both half-cycle steps folded into one, registers and nodes merged
    # where induction shows them equal, and all properties joined
    reduced = f"{args.work}.reduced.aig"
    text = abc.run("scorr", f"read_aiger {args.model}; print_stats; phase -F 2; scorr; orpos; print_stats; "
                            f"write_aiger {reduced}")
    verdict = decide(abc, "reduced", reduced) if text else "ERROR signal correspondence gave no result"

    # Not yet decided: a second correspondence with a higher conflict
    # limit, and beside it a search for a counterexample. The first
    # definite answer ends the other.
    if verdict is None:
        answers = {}

        def harder():
            hard = f"{args.work}.hard.aig"
            if abc.run("hard", f"read_aiger {reduced}; scorr -C {HARD_CONFLICTS}; print_stats; write_aiger {hard}"):
                answers["hard"] = decide(abc, "hard", hard)
            if answers.get("hard"):
                abc.stop()

        def search():
            text = abc.run("search", f"read_aiger {reduced}; bmc3 -F {SEARCH_CYCLES}")
            failed = re.search(r"was asserted in frame (\d+)", text or "")
            if failed:
                answers["search"] = f"FAILED in cycle {failed.group(1)}"
                abc.stop()

        threads = [threading.Thread(target=harder), threading.Thread(target=search)]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        verdict = answers.get("search") or answers.get("hard") or "UNDECIDED"

    minutes = (time.time() - start) / 60
    line = f"{verdict} ({minutes:.1f} min)"
    open(f"{args.work}.verdict", "w").write(line + "\n")
    print(line)
    sys.exit(0 if verdict.startswith("PROVED") else 1)


if __name__ == "__main__":
    main()
