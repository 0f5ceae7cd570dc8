#!/usr/bin/env python3
"""Cycles a candidate of a stream of whole queries, query starts included, from a verbose workload log."""

import argparse
import re
import sys

LANE_START = re.compile(r"^(\d+)\s+lane ([0-3]) starts host ([0-9a-f]{8}) hop (-?\d+) node ([0-9a-fxz]{8}), "
                        r"(\d+) words$")
SOUTH = re.compile(r"^(\d+)\s+south kind ([0-3]): ([0-9a-fxz]{32})$")
STEADY_PARTITION = re.compile(r"^P([0-3]): (\d+) candidates from cycle (\d+) to (\d+), ([0-9.]+) cycles each$")
STEADY_MEAN = re.compile(r"^FIGURE candidate_cycles ([0-9.]+)$")
BUILT_LANES = re.compile(r"^FIGURE lanes (\d+)$")

KIND_ASSIGN = 0
KIND_RESULT = 2
PARTITIONS = 4


def stop(message):
    print(f"query_stream.py: {message}", file=sys.stderr)
    sys.exit(1)


def candidates_of(words, chunks):
    # An answer of c candidates is ceil(c / 4) NEIGHBORS words and c * chunks CANDIDATE words, one word when empty.
    if words == 1:
        return 0
    for count in range(1, 65):
        if (count + 3) // 4 + count * chunks == words:
            return count
    return None


def read_log(path, chunks):
    starts = []
    assigned = {}
    results = {}
    steady = {}
    steady_mean = None
    built_lanes = None
    verdict = None

    try:
        with open(path, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")

    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("BENCH PASS") or text.startswith("BENCH FAIL"):
            verdict = text

        # Lane jobs
        if "starts host" in text:
            match = LANE_START.match(text)
            if not match:
                stop(f"{path}:{number}: lane start does not parse: {text}")
            time, lane, host, hop, _, words = match.groups()
            hop, words = int(hop), int(words)
            count = candidates_of(words, chunks) if hop >= 0 else 0
            if count is None:
                stop(f"{path}:{number}: {words} words is no answer of {chunks}-word candidates: {text}")
            starts.append((int(time), int(lane), host, hop, words, count))
            continue

        # South records
        if "south kind" in text:
            match = SOUTH.match(text)
            if not match:
                stop(f"{path}:{number}: south record does not parse: {text}")
            time, kind, word = match.groups()
            if "x" in word or "z" in word:
                stop(f"{path}:{number}: south record has unknown bits: {text}")
            kind, value = int(kind), int(word, 16)
            host = f"{value & 0xFFFFFFFF:08x}"
            if kind == KIND_ASSIGN and (value >> 72) & 0x3 == 0:
                assigned[host] = (value >> 64) & 0x3
            elif kind == KIND_RESULT:
                results[host] = int(time)
            continue

        # Steady whole hops, as the bench measures them
        match = STEADY_PARTITION.match(text)
        if match:
            steady[int(match.group(1))] = float(match.group(5))
            continue
        match = STEADY_MEAN.match(text)
        if match:
            steady_mean = float(match.group(1))
            continue
        match = BUILT_LANES.match(text)
        if match:
            built_lanes = int(match.group(1))

    if not starts:
        stop(f"{path}: no lane start lines (was the run made with +verbose?)")
    if verdict != "BENCH PASS":
        stop(f"{path}: no BENCH PASS ({verdict or 'no verdict'})")
    if built_lanes is None:
        stop(f"{path}: no FIGURE lanes line")
    return starts, assigned, results, steady, steady_mean, built_lanes


def measure(starts, assigned, results, period_ps):
    # The bench prints $time, which is rounded to whole ns, so a period that is no whole number of ns puts the
    # edges on several phases. Such a log is refused rather than read with cycles off by one.
    phases = {time % period_ps for time, *_ in starts} | {time % period_ps for time in results.values()}
    if len(phases) != 1:
        stop(f"log times fall on {len(phases)} phases of the {period_ps} ps clock and cannot be read as cycles")

    figures = []
    for partition in range(PARTITIONS):
        jobs = [job for job in starts if job[1] == partition]
        hosts = {job[2] for job in jobs}
        for host in sorted(hosts):
            if assigned.get(host) != partition:
                stop(f"P{partition}: host {host} was on lane {partition} but its ASSIGN names {assigned.get(host)}")
            if host not in results:
                stop(f"P{partition}: host {host} has no RESULT")
        answers = [job for job in jobs if job[3] > 0]
        candidates = sum(job[5] for job in answers)
        if candidates == 0:
            stop(f"P{partition}: no counted candidates")

        first = min(job[0] for job in jobs)
        last = max(results[host] for host in hosts)
        cycles = (last - first) / period_ps
        full = sum(1 for job in answers if job[5] == 16)
        figures.append((partition, len(hosts), len(answers), full, candidates, first // period_ps, last // period_ps,
                        cycles, cycles / candidates))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--dimensions", type=int, default=256)
    arguments = parser.parse_args()

    chunks = (arguments.dimensions + 15) // 16
    period_ps = round(arguments.period_ns * 1000)
    starts, assigned, results, steady, steady_mean, built_lanes = read_log(arguments.log, chunks)
    if built_lanes != arguments.lanes:
        stop(f"{arguments.log}: the bench was built with {built_lanes} lanes, not {arguments.lanes}")
    figures = measure(starts, assigned, results, period_ps)

    # Per partition, from its first QUERY word to its last RESULT
    print(f"{'partition':<10}{'queries':>8}{'answers':>8}{'full':>6}{'candidates':>11}{'from':>7}{'to':>7}"
          f"{'cycles':>8}{'cycles a candidate':>20}{'steady whole hops':>19}")
    for partition, queries, answers, full, candidates, first, last, cycles, figure in figures:
        whole = f"{steady[partition]:.3f}" if partition in steady else "-"
        print(f"{'P' + str(partition):<10}{queries:>8}{answers:>8}{full:>6}{candidates:>11}{first:>7}{last:>7}"
              f"{cycles:>8.0f}{figure:>20.3f}{whole:>19}")
    mean = sum(figure[-1] for figure in figures) / len(figures)
    if steady_mean is not None:
        print(f"steady whole hops {arguments.level}: {steady_mean:.3f} cycles a candidate, "
              f"{steady_mean * arguments.lanes / arguments.dimensions:.3f} a lane dimension")
    print(f"stream {arguments.level}: {mean:.1f} cycles a candidate, "
          f"{mean * arguments.lanes / arguments.dimensions:.2f} a lane dimension ({arguments.lanes} lanes)")


if __name__ == "__main__":
    main()
