#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_draw.py    DRC windows drawn by each seed, before the deck
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import math
import multiprocessing
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

from drc_windows import via_box

PAGE = os.sysconf("SC_PAGE_SIZE")
POLL_SECONDS = 1.0
STOP_SECONDS = 10.0

# The sign-off's sample: every window of a small die, else 36 or a
# fifth of them, whichever is more
SAMPLE_LIMIT = 36
SAMPLE_SHARE = 5

CLIP = re.compile(r"window(\d+)\.gds$")
DECK_FILE = re.compile(r"window\d+\.(log|log\.cmd|lyrdb)$")

stopping = threading.Event()
running = {}
running_lock = threading.Lock()


class DrawError(Exception):
    pass


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A clip differs from the same clip of another run only in the dates of
# its BGNLIB and BGNSTR records, so these are zeroed before hashing. A
# clip without its ENDLIB record was cut short.
def clip_digest(path):
    data = bytearray(Path(path).read_bytes())
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            break
        if kind in (0x01, 0x05):
            data[position + 4:position + length] = bytes(length - 4)
        if kind == 0x04:
            return hashlib.sha256(data[:position + length]).hexdigest()
        position += length
    raise DrawError(f"{path}: no ENDLIB record, the clip is incomplete")


def level_inputs(config):
    """The level's GDS, and the files that its draw depends on."""
    settings = tomllib.loads(Path(config).read_text())
    files = settings.get("files", {})
    if "gds" not in files or "def" not in files:
        raise DrawError(f"{config}: [files] names no gds or def")
    inputs = [files["gds"], files["def"]]
    inputs += [macro["gds"] for macro in settings.get("macro", []) if "gds" in macro]
    for path in inputs:
        if not os.path.isfile(path):
            raise DrawError(f"{path}: not found")
    return files["gds"], files["def"], inputs


def die_of(def_file):
    units, die = None, None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(words[index]) for index in (2, 3, 6, 7)]
            if units and die:
                return (die[2] - die[0]) / units, (die[3] - die[1]) / units
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    raise DrawError(f"{def_file}: no UNITS or DIEAREA before its components")


# ----------------------------------------------------------------------
# Processes of a run
# ----------------------------------------------------------------------

def run_processes(leader, known):
    """Live processes of the run's session, and any descendant that left
    it. known maps each pid seen so far to its start time."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            text = Path(f"/proc/{entry}/stat").read_text()
        except OSError:
            continue
        fields = text[text.rindex(")") + 2:].split()
        table[int(entry)] = (fields[0], int(fields[1]), int(fields[3]), int(fields[19]), int(fields[21]))
    members = {}
    for pid, (state, parent, session, start, pages) in table.items():
        if state == "Z":
            continue
        ancestor, depth = parent, 0
        while ancestor in table and ancestor != leader and depth < 64:
            ancestor, depth = table[ancestor][1], depth + 1
        if session == leader or ancestor == leader or known.get(pid) == start:
            members[pid] = (start, pages * PAGE)
    known.update({pid: start for pid, (start, _) in members.items()})
    return members


# The leader is reaped only after every process of the run has gone, so
# that its pid can't be taken by another process meanwhile.
def exit_status(pid):
    info = os.waitid(os.P_PID, pid, os.WEXITED | os.WNOHANG | os.WNOWAIT)
    if info is None:
        return None
    return info.si_status if info.si_code == os.CLD_EXITED else -info.si_status


def stop_run(leader, process, known):
    members = run_processes(leader, known)
    for signal_number in (signal.SIGTERM, signal.SIGKILL):
        for pid in members:
            try:
                os.kill(pid, signal_number)
            except ProcessLookupError:
                pass
        deadline = time.monotonic() + STOP_SECONDS
        while time.monotonic() < deadline:
            members = run_processes(leader, known)
            if not members:
                break
            time.sleep(0.2)
        if not members:
            break
    process.wait()
    if members:
        raise DrawError(f"processes {sorted(members)} of the run outlived SIGKILL")


# ----------------------------------------------------------------------
# One draw
# ----------------------------------------------------------------------

def clip_state(folder):
    names = os.listdir(folder) if os.path.isdir(folder) else []
    clips = {int(CLIP.search(name).group(1)): name for name in names if CLIP.search(name)}
    deck = any(DECK_FILE.search(name) for name in names)
    return clips, deck


def sizes_of(folder, clips):
    sizes = {}
    for name in clips.values():
        status = os.stat(os.path.join(folder, name))
        sizes[name] = (status.st_size, status.st_mtime_ns)
    return sizes


def clip_record(path):
    try:
        box = via_box(path)
    except ValueError as error:
        raise DrawError(str(error)) from None
    return {"clip": os.path.basename(path), "bytes": os.path.getsize(path),
            "digest": clip_digest(path), "vias_um": [round(value, 4) for value in box]}


def draw(seed, args, expected, die, clip_pool):
    folder = Path(args.out) / f"s{seed}"
    record_file = folder / "draw.json"
    error_file = folder / "draw.error"
    run_folder = folder / "run"
    if stopping.is_set():
        raise DrawError("stopped")
    gds, _, inputs = level_inputs(args.config)

    before = {path: sha256(path) for path in inputs}
    if record_file.exists():
        record = json.loads(record_file.read_text())
        if record.get("seed") == seed and record.get("inputs") == before:
            return f"s{seed}: drawn before on the same inputs, kept"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in (record_file, error_file):
        stale.unlink(missing_ok=True)

    # A stale deck log would pass for the new run's
    if run_folder.exists():
        shutil.rmtree(run_folder)

    # Start the run alone in its own session
    command = ["signoff", "run", args.config, "--only", "drc", "--seed", str(seed),
               "-j", "1", "--out", str(run_folder)]
    started = time.monotonic()
    start_time = datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds")
    with open(folder / "signoff.log", "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    leader, known, peak = process.pid, {}, 0
    with running_lock:
        running[seed] = (leader, process, known)

    # Wait for the deck's first job, which starts once every clip is written
    drc_folder = run_folder / "drc"
    try:
        while True:
            members = run_processes(leader, known)
            peak = max(peak, sum(size for _, size in members.values()))
            clips, deck = clip_state(drc_folder)
            if deck:
                break
            if stopping.is_set():
                raise DrawError("stopped")
            status = exit_status(leader)
            if status is not None:
                raise DrawError(f"the run ended with exit code {status} before its deck started, "
                                f"{len(clips)} clips written; see {folder}/signoff.log")
            if time.monotonic() - started > args.timeout:
                raise DrawError(f"timed out after {args.timeout:.0f} s with {len(clips)} clips written")
            time.sleep(POLL_SECONDS)
        clips_seconds = time.monotonic() - started
        sizes = sizes_of(drc_folder, clips)
    finally:
        stop_run(leader, process, known)
        with running_lock:
            running.pop(seed, None)

    # Clips complete and unchanged since the deck started
    if sorted(clips) != list(range(expected)):
        raise DrawError(f"{len(clips)} clips when the deck started, {expected} expected")
    if sizes_of(drc_folder, clips) != sizes:
        raise DrawError("clips changed after the deck started")
    records = list(clip_pool.map(clip_record, [str(drc_folder / clips[index]) for index in sorted(clips)]))

    after = {path: sha256(path) for path in inputs}
    changed = [path for path in inputs if after[path] != before[path]]
    if changed:
        raise DrawError(f"{', '.join(changed)} changed during the draw "
                        f"({before[changed[0]][:8]}... to {after[changed[0]][:8]}...)")

    version = Path(folder / "signoff.log").read_text().split(":", 1)[0].removeprefix("signoff ").strip()
    record = {
        "level": Path(args.config).stem,
        "config": args.config,
        "seed": seed,
        "command": " ".join(command),
        "signoff": version,
        "gds": gds,
        "gds_sha256": before[gds],
        "inputs": before,
        "die_um": list(die),
        "started": start_time,
        "seconds_to_clips": round(clips_seconds, 1),
        "seconds": round(time.monotonic() - started, 1),
        "peak_rss_mb": round(peak / 2**20),
        "clips": records,
    }
    temporary = folder / "draw.json.part"
    temporary.write_text(json.dumps(record, indent=1) + "\n")
    temporary.rename(record_file)
    if not args.keep_clips:
        shutil.rmtree(run_folder)
    return (f"s{seed}: {len(records)} clips in {clips_seconds:.0f} s, "
            f"peak {peak / 2**30:.2f} GiB, GDS {before[gds][:8]}...")


# ----------------------------------------------------------------------
# Seeds side by side
# ----------------------------------------------------------------------

def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    if not seeds or min(seeds) < 0 or len(set(seeds)) != len(seeds):
        raise argparse.ArgumentTypeError(f"'{text}': give distinct seeds from 0, such as 0-300 or 5,7,9")
    return seeds


def stop_all(signal_number, frame):
    stopping.set()
    with running_lock:
        current = list(running.values())
    for leader, process, known in current:
        for pid in run_processes(leader, known):
            try:
                os.kill(pid, signal.SIGTERM)
            except ProcessLookupError:
                pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the level's sign-off configuration, from the project's root")
    parser.add_argument("--seeds", type=seed_list, required=True, help="such as 0-300 or 100-109,120")
    parser.add_argument("--out", required=True, help="folder of the draws, one sN folder each")
    parser.add_argument("-P", "--parallel", type=int, default=1, help="draws side by side, one core each")
    parser.add_argument("--timeout", type=float, default=1200.0, help="seconds from a run's start to its clips")
    parser.add_argument("--size", type=float, default=10.0, help="window size in um")
    parser.add_argument("--keep-clips", action="store_true", help="keep each run's folder and clips")
    args = parser.parse_args()

    try:
        _, def_file, _ = level_inputs(args.config)
        width, height = die_of(def_file)
    except (DrawError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL drc_draw: {error}", flush=True)
        sys.exit(1)
    windows = math.ceil(width / args.size) * math.ceil(height / args.size)
    expected = windows if windows <= SAMPLE_LIMIT else max(SAMPLE_LIMIT, math.ceil(windows / SAMPLE_SHARE))
    print(f"{args.config}: die {width} x {height} um, {windows} windows, {expected} clips a draw, "
          f"{len(args.seeds)} seeds, {args.parallel} side by side", flush=True)

    signal.signal(signal.SIGINT, stop_all)
    signal.signal(signal.SIGTERM, stop_all)
    failed = 0
    # Runs are watched from threads, and their clips read in processes,
    # since reading is bound by the interpreter
    clip_pool = concurrent.futures.ProcessPoolExecutor(max_workers=args.parallel,
                                                       mp_context=multiprocessing.get_context("spawn"),
                                                       initializer=signal.signal, initargs=(signal.SIGINT, signal.SIG_IGN))
    with clip_pool, concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = {pool.submit(draw, seed, args, expected, (width, height), clip_pool): seed for seed in args.seeds}
        for future in concurrent.futures.as_completed(futures):
            seed = futures[future]
            try:
                print(f"PASS {future.result()}", flush=True)
            except (DrawError, OSError, ValueError) as error:
                failed += 1
                message = f"s{seed}: {error}"
                folder = Path(args.out) / f"s{seed}"
                if folder.is_dir():
                    folder.joinpath("draw.error").write_text(message + "\n")
                if not args.keep_clips:
                    for clip in folder.glob("run/drc/window*.gds"):
                        clip.unlink()
                print(f"FAIL {message}", flush=True)
    print(f"{len(args.seeds) - failed} drawn, {failed} failed")
    sys.exit(1 if failed or stopping.is_set() else 0)


if __name__ == "__main__":
    main()
