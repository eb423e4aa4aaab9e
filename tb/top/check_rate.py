#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction

REQUIRED_LOAD = 100_000   # Hz of accepts
FRAME_BYTES = 232         # event, UDP, IPv4, Ethernet, frame check and preamble
GAP_BYTES = 12
DERANDOMIZER_SLOTS = 128

NUMBER = r"(\d+(?:\.\d+)?)"
LINES = {
    "counts": r"READOUT (\S+): (\d+) accepts sent, (\d+) datagrams, (\d+) events matched of (\d+) expected, "
              r"(\d+) readout errors",
    "held": r"READOUT (\S+): at most (\d+) events held \(accepted, not yet sent\) at stream crossing (\d+)",
    "link": rf"READOUT (\S+): (\d+) bytes on the wire, {NUMBER} ns per datagram, link busy {NUMBER}% of the "
            rf"{NUMBER} us stream, {NUMBER} Mb/s on average, accept rate {NUMBER} kHz",
    "offered": rf"READOUT (\S+): accepts offered at stream crossings (\d+) to (\d+), {NUMBER} ns apart, "
               rf"stream of (\d+) crossings, {NUMBER} ns",
    "frames": rf"SUMMARY (\S+): (\d+) frames compared, (\d+) not compared, (\d+) mismatched \((\d+) bits\), "
              rf"(\d+) idle frames checked \((\d+) bad\), (\d+) eye errors, (\d+) host operations \((\d+) bad\), "
              rf"(\d+) four-state errors, (\d+) zero-check errors, (\d+) clock losses, simulated {NUMBER} us",
    "events": r"SUMMARY (\S+): (\d+) of (\d+) readout events received, (\d+) readout errors",
    "result": r"(PASS|FAIL) (\S+) (\d+) frames(.*)",
}
OPTIONAL = {"idle": r"SUMMARY (\S+): (\d+) frames idle where the idle frame was allowed"}


def parse(text):
    found = {}
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith(("ERROR", "MISMATCH", "FAIL")):
            problems.append(f"line {number}: testbench reports '{line.strip()}'")
        if not line.startswith(("READOUT ", "SUMMARY ", "PASS ", "FAIL ")):
            continue
        for name, pattern in {**LINES, **OPTIONAL}.items():
            match = re.fullmatch(pattern, line.rstrip())
            if match:
                if name in found:
                    problems.append(f"line {number}: a second '{name}' line")
                found[name] = match
                break
        else:
            if not line.startswith("FAIL "):
                problems.append(f"line {number}: unparsed line '{line.strip()}'")
    for name in LINES:
        if name not in found:
            problems.append(f"no '{name}' line")
    return found, problems


def judge(found, least_accepts):
    problems = []
    names = {match.group(1) if name != "result" else match.group(2) for name, match in found.items()}
    if len(names) != 1:
        problems.append(f"lines of several runs: {', '.join(sorted(names))}")

    # events
    sent, datagrams, matched, expected, errors = map(int, found["counts"].groups()[1:])
    received, expected_again, errors_again = map(int, found["events"].groups()[1:])
    if sent < least_accepts:
        problems.append(f"{sent} accepts, fewer than the {least_accepts} required")
    if expected != sent or expected_again != expected:
        problems.append(f"{expected} events expected for {sent} accepts")
    if datagrams < sent or received < expected:
        problems.append(f"events dropped: {sent} accepts, {datagrams} datagrams, {received} of {expected} events received")
    if datagrams > sent:
        problems.append(f"{datagrams} datagrams for {sent} accepts")
    if matched != expected:
        problems.append(f"events not byte-exact: {matched} of {expected} matched")
    if errors or errors_again:
        problems.append(f"{errors} readout errors")

    # testbench
    compared, _, mismatched, _, _, idle_bad, eye, _, host_bad, four_state, zero, losses = \
        map(int, found["frames"].groups()[1:13])
    verdict, _, result_frames, _ = found["result"].groups()
    if verdict != "PASS":
        problems.append(f"testbench result {found['result'].group(0)}")
    if compared == 0 or int(result_frames) != compared:
        problems.append(f"{compared} frames compared, {result_frames} in the result line")
    for count, what in ((mismatched, "output frames mismatched"), (idle_bad, "bad idle frames"), (eye, "eye errors"),
                        (host_bad, "bad host operations"), (four_state, "four-state errors"),
                        (zero, "zero-check errors"), (losses, "clock losses")):
        if count:
            problems.append(f"{count} {what}")

    # offered load
    first, last, apart, stream_crossings, stream = found["offered"].groups()[1:]
    apart, stream = Fraction(apart), Fraction(stream)
    if not 0 <= int(first) < int(last) < int(stream_crossings) or apart <= 0 or stream <= apart:
        problems.append(f"accepts at stream crossings {first} to {last} ({apart} ns) in a stream of "
                        f"{stream_crossings} crossings ({stream} ns)")
        return problems, None
    between = (sent - 1) * Fraction(10**9) / apart
    whole = sent * Fraction(10**9) / stream
    load = min(between, whole)
    if load < REQUIRED_LOAD:
        problems.append(f"offered load {float(load) / 1e3:.3f} kHz, below {REQUIRED_LOAD / 1e3:.0f} kHz "
                        f"({sent - 1} accepts in {float(apart) / 1e3:.3f} us from the first to the last, "
                        f"{sent} in the {float(stream) / 1e3:.3f} us stream)")

    # link
    wire, per_datagram, busy, span, megabits, rate = found["link"].groups()[1:]
    if abs(Fraction(span) * 1000 - stream) > Fraction(1, 2):
        problems.append(f"stream of {span} us in one line and {stream} ns in another")
    if abs(Fraction(rate) - whole / 1000) > Fraction(5, 1000):
        problems.append(f"accept rate {rate} kHz printed, {float(whole) / 1e3:.3f} kHz from the counts")
    if int(wire) != FRAME_BYTES * datagrams:
        problems.append(f"{wire} bytes on the wire for {datagrams} datagrams of {FRAME_BYTES} bytes")
    link = (int(wire) + GAP_BYTES * datagrams) * 8 * Fraction(1000) / stream
    if abs(Fraction(megabits) - link) > Fraction(5, 100):
        problems.append(f"{megabits} Mb/s printed, {float(link):.1f} Mb/s from the bytes on the wire")

    held = int(found["held"].group(2))
    if not 2 <= held <= DERANDOMIZER_SLOTS:
        problems.append(f"{held} events held at most")
    summary = (f"{sent} accepts at an offered load of {float(load) / 1e3:.3f} kHz ({float(between) / 1e3:.3f} kHz "
               f"from the first to the last accept, {float(whole) / 1e3:.3f} kHz over the stream), {matched} events "
               f"byte-exact, none dropped, at most {held} held, {megabits} Mb/s ({busy}% busy), {per_datagram} ns "
               f"per datagram")
    return problems, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--accepts", type=int, default=5000, help="least number of accepts")
    args = parser.parse_args()
    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"FAIL readout_rate: {error}")
        return 1

    found, problems = parse(text)
    summary = None
    if all(name in found for name in LINES):
        more, summary = judge(found, args.accepts)
        problems += more
    for problem in problems:
        print(f"FAIL readout_rate: {problem}")
    if problems or summary is None:
        return 1
    print(f"PASS readout_rate: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
