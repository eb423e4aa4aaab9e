#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "io_timing")
SCRIPT = os.path.join(ROOT, "scripts", "io_timing.py")
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]
PORTS = re.compile(r'"((left_data|right_data|vtx_bus|out_data|rgmii_txd)\[\d+\]|xing_clk|osc125|left_clk|right_clk|'
                   r'rgmii_txc|rgmii_tx_ctl)"')

DOCUMENT = """Figures
=======

.. BEGIN GENERATED arm
.. END GENERATED

.. BEGIN GENERATED vertex
.. END GENERATED

.. BEGIN GENERATED output
.. END GENERATED

.. BEGIN GENERATED rgmii
.. END GENERATED

.. BEGIN GENERATED clocks
.. END GENERATED
"""


class TestError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise TestError(f"{command[0]} did not run: {error}")
    if result.returncode != 0:
        raise TestError(f"{command[0]} failed with {result.returncode}, see {log}")


# The pins are those of the image, taken from its own LPF.
def write_lpf(path):
    lines = []
    with open(os.path.join(ROOT, "constraints", "ppt.lpf")) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("BANK", "FREQUENCY PORT")) or \
                    (text.startswith(("LOCATE", "IOBUF")) and PORTS.search(text)):
                lines.append(text)
    if len(lines) < 180:
        raise TestError(f"only {len(lines)} LPF lines for the test ports, the LPF has changed its form")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(work):
    prefix = os.path.join(work, "io_demo")
    write_lpf(prefix + ".lpf")
    run(["yosys", "-q", "-p", f"read_verilog {os.path.join(CASE, 'design.v')}; "
         f"synth_ecp5 -top io_demo -json {prefix}.json"], prefix + "_synth.log", 600)
    run(["nextpnr-ecp5"] + DEVICE + ["--json", prefix + ".json", "--lpf", prefix + ".lpf", "--seed", "1",
         "--write", prefix + "_routed.json", "--sdf", prefix + ".sdf", "--log", prefix + "_pnr.log"],
        prefix + "_pnr.out", 900)
    return prefix + "_routed.json", prefix + ".sdf"


def script(images, *extra):
    command = [sys.executable, SCRIPT]
    for label, netlist, sdf in images:
        command += ["--image", label, netlist, sdf]
    command += list(extra)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    return result.returncode, result.stdout + result.stderr


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def edit(text, old, new):
    if old not in text:
        raise TestError(f"the plant cannot be applied, '{old[:60]}' is not there")
    return text.replace(old, new, 1)


def main():
    parser = argparse.ArgumentParser(description="Test scripts/io_timing.py on a small routed pin ring.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "test_io_timing"))
    args = parser.parse_args()

    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            print(f"FAIL test_io_timing: {tool} is not installed")
            return 1
    build_dir = os.path.join(ROOT, "build")
    if os.path.islink(build_dir) and not os.path.exists(build_dir):
        os.makedirs(os.readlink(build_dir))
    os.makedirs(args.work, exist_ok=True)
    work = args.work

    try:
        netlist, sdf = build(work)
    except TestError as error:
        print(f"FAIL test_io_timing: {error}")
        return 1
    good = [("seed 1", netlist, sdf)]

    # FIGURES OF THE GOOD IMAGE
    failures = 0
    code, output = script(good)
    write(os.path.join(work, "tables.txt"), output)
    expected_rows = [
        r"left lanes, I/O logic\s+13 IDDRX2F \(IOLOGIC\)",
        r"left lanes, DELAYG taps\s+42 on every pin",
        r"right lanes, DELAYG taps\s+10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22$",
        r"right lanes, CLK from\s+pll_r\.CLKOP, right_divider_sync, right_divider",
        r"vertex bus, I/O logic\s+44 input register \(SIOLOGIC\)",
        r"vertex bus, CLK from\s+pll_c\.CLKOS2",
        r"output lanes, I/O logic\s+10 ODDRX2F \(IOLOGIC\)",
        r"output lanes, ECLK from\s+pll_c\.CLKOP, tx_sync",
        r"TXC, DELAYG taps\s+80$",
        r"TXC, drivers to register\s+constant on TXDATA0, TXDATA1",
        r"TXD and TX_CTL, DELAYG taps\s+0 on every pin",
        r"xing_clk pad to pll_c\.CLKI\s+\d+\.\d{3}",
    ]
    if code != 0:
        failures += 1
        print(f"FAIL good image: exit {code} (output in tables.txt)")
    for pattern in expected_rows:
        if not re.search(pattern, output, re.MULTILINE):
            failures += 1
            print(f"FAIL good image: no row matching '{pattern}' (output in tables.txt)")
    if code == 0 and not failures:
        print(f"PASS good image: {len(expected_rows)} rows as expected")

    document = write(os.path.join(work, "document.rst"), DOCUMENT)
    code, output = script(good, "--doc", document)
    if code != 0 or "wrote" not in output:
        failures += 1
        print(f"FAIL writing the document: exit {code}, {output.strip()[:200]}")
    with open(document) as handle:
        written = handle.read()

    # PLANTS
    # Each entry: name, images, arguments, expected exit codes, text the output must contain
    cases = [("document just written", good, ("--doc", document, "--check"), (0,), "PASS")]

    try:
        stale = write(os.path.join(work, "stale.rst"),
                      edit(written, "left lanes, DELAYG taps                          42",
                                    "left lanes, DELAYG taps                          41"))
        short = write(os.path.join(work, "short.rst"),
                      re.sub(r"\.\. BEGIN GENERATED rgmii\n.*?\.\. END GENERATED\n", "", written, flags=re.S))
        open_block = write(os.path.join(work, "open.rst"),
                           edit(written, ".. END GENERATED\n\n.. BEGIN GENERATED output", "\n.. BEGIN GENERATED output"))

        with open(sdf) as handle:
            sdf_text = handle.read()
        truncated = write(os.path.join(work, "truncated.sdf"), sdf_text[:len(sdf_text) - 2000])
        pad_line = re.search(r"^.*left_data\\\[3\\\]\\\$tr_io/O left_data\\\[3\\\]\\\$tr_io\\\$IOL/PADDI.*\n",
                             sdf_text, re.M)
        if not pad_line:
            raise TestError("the SDF has no pad route of left_data[3]")
        no_pad = write(os.path.join(work, "no_pad.sdf"), sdf_text.replace(pad_line.group(0), ""))

        with open(netlist) as handle:
            routed = json.load(handle)
        cells = next(iter(routed["modules"].values()))["cells"]

        def variant(name, change):
            data = json.loads(json.dumps(routed))
            change(next(iter(data["modules"].values()))["cells"])
            return write(os.path.join(work, name), json.dumps(data))

        for key in ("rgmii_txc$tr_io$IOL", "out_data[4]$tr_io$IOL", "vtx_bus[43]$tr_io", "left_data[7]$tr_io$IOL"):
            if key not in cells:
                raise TestError(f"the routed test design has no cell {key}")
        no_delay = variant("no_delay.json", lambda c: c["rgmii_txc$tr_io$IOL"]["parameters"].update(
            {"DELAY.OUTDEL": "DISABLED"}))
        no_gearing = variant("no_gearing.json", lambda c: c.pop("out_data[4]$tr_io$IOL"))
        no_port = variant("no_port.json", lambda c: c.pop("vtx_bus[43]$tr_io"))
        single_rate = variant("single_rate.json", lambda c: c["left_data[7]$tr_io$IOL"]["parameters"].update(
            {"IDDRXN.MODE": "NONE"}))
        retapped = variant("retapped.json", lambda c: c["left_data[7]$tr_io$IOL"]["parameters"].update(
            {"DELAY.DEL_VALUE": "0101001"}))
    except (TestError, OSError, ValueError) as error:
        print(f"FAIL test_io_timing: {error}")
        return 1

    # Two images: equal figures are given once, and a figure that differs names its image.
    code, output = script(good + [("changed", retapped, sdf)])
    write(os.path.join(work, "two_images.txt"), output)
    for pattern in (r"Figure \(ns\)\s+seed 1, changed$",
                    r"left lanes, DELAYG taps\s+42 on every pin \(seed 1\); 41, 42 \(changed\)$",
                    r"right lanes, DELAYG taps\s+10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22$"):
        if code != 0 or not re.search(pattern, output, re.MULTILINE):
            failures += 1
            print(f"FAIL two images: exit {code}, no row matching '{pattern}' (output in two_images.txt)")
            break
    else:
        print("PASS two images: common figures given once, the changed taps with their image")

    cases += [
        ("table edited by hand", good, ("--doc", stale, "--check"), (1,), "differs from the images"),
        ("block left out", good, ("--doc", short, "--check"), (2,), "missing ['rgmii']"),
        ("block without its end", good, ("--doc", open_block, "--check"), (2,), "has no '.. END GENERATED'"),
        ("truncated SDF", [("seed 1", netlist, truncated)], (), (2,), "truncated"),
        ("SDF without a pad route", [("seed 1", netlist, no_pad)], (), (2,), "no SDF route from left_data[3]"),
        ("TXC without its output delay", [("seed 1", no_delay, sdf)], (), (2,), "DELAY.OUTDEL is 'DISABLED'"),
        ("output lane geared in the fabric", [("seed 1", no_gearing, sdf)], (), (2,),
         "out_data[4] has no I/O logic cell"),
        ("vertex pin missing", [("seed 1", no_port, sdf)], (), (2,), "43 ports match, 44 expected"),
        ("arm lane without IDDRX2", [("seed 1", single_rate, sdf)], (), (2,), "IDDRXN.MODE is 'NONE'"),
        ("netlist before placement", [("seed 1", os.path.join(work, "io_demo.json"), sdf)], (), (2,),
         "no placement"),
    ]

    for number, (name, images, extra, codes, expected) in enumerate(cases):
        code, output = script(images, *extra)
        write(os.path.join(work, f"case_{number:02d}.txt"), output)
        lines = [line for line in output.splitlines() if expected in line]
        if code in codes and lines:
            print(f"PASS {name}: exit {code}, {lines[0].strip()[:150]}")
        else:
            failures += 1
            print(f"FAIL {name}: exit {code}, expected {codes} and a line with '{expected}' "
                  f"(output in case_{number:02d}.txt)")

    if failures:
        print(f"FAIL test_io_timing: {failures} failures")
        return 1
    print(f"PASS test_io_timing: good image and {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
