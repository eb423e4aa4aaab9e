#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import tmr_check  # noqa: E402

# Library copies: module, instance names of the three copies, state register, kind
COPY_MODULES = {
    "tmr_copy": (("copy_a", "copy_b", "copy_c"), "state", "register"),
    "tmr_sync_chain": (("copy_a", "copy_b", "copy_c"), "chain", "synchronizer"),
    "tmr_reset_chain": (("sync_a", "sync_b", "sync_c"), "chain", "reset"),
}

# Copies written by hand are read from the tmr_hand attribute of their declarations. The crossing clock
# toggles are one bit per copy with no attribute, because each bit feeds its own next value.
HAND_ATTRIBUTE = tmr_check.HAND_ATTRIBUTE
HAND_KINDS = tmr_check.HAND_KINDS
PER_COPY_REGISTERS = [
    ("ppt_clocking", "xing_toggle_q"),
]
KINDS = ["register", "synchronizer", "reset", "hand"]

# Arrays that hold SECDED codewords, by module (or parent/module) and array: label, codeword width when a word
# packs several codewords, and when the words are flipped. Stream RAMs are flipped with the registers. FIFO
# words live only for a few cycles, so a FIFO is flipped just after a write. Readout words written after the
# stream flip would hide it, so the readout RAMs are flipped when the first event starts on the RGMII pins,
# while later events are still stored.
SECDED_ARRAYS = {
    ("table_ram", "memory"): ("table", None, "stream"),
    ("arm_rx_core", "memory"): ("deskew", None, "stream"),
    ("host_if/async_fifo", "storage"): ("fifo", None, "write"),
    ("host_if/async_fifo", "storage_after"): ("fifo", None, "write"),
    ("ring_buffer", "memory"): ("ring", 72, "readout"),
    ("event_builder", "even_bank"): ("derandomizer", None, "readout"),
    ("event_builder", "odd_bank"): ("derandomizer", None, "readout"),
    ("host_if_staging_ram", "memory"): ("staging", None, "stream"),
    ("playback_ram", "memory"): ("playback", None, "stream"),
    ("spy_ram", "memory"): ("spy", 18, "stream"),
}
RAM_KINDS = sorted(set(value[0] for value in SECDED_ARRAYS.values()),
                   key=[value[0] for value in SECDED_ARRAYS.values()].index)

# Arrays without check bits, all of them pipeline registers
PLAIN_ARRAYS = {
    ("calibration", "product"): "calibration pipeline",
    ("calibration", "xi_q"): "calibration pipeline",
    ("calibration", "xi_hold"): "calibration pipeline",
    ("calibration", "time_q"): "calibration pipeline",
    ("vertex_rx", "product"): "vertex calibration pipeline",
    ("vertex_rx", "time_q"): "vertex calibration pipeline",
    ("ppt_core", "early_status"): "status pipeline",
    ("ppt_core", "late_status"): "status pipeline",
    ("host_if", "group_read"): "read-back multiplexer register",
    ("host_if", "half_read"): "read-back multiplexer register",
}

SCOPE = re.compile(r'^(S_0x[0-9a-f]+) \.scope ([\w.]+), "([^"]*)" "([^"]*)"(?: \d+ \d+, \d+ \d+ \d+, (S_0x[0-9a-f]+))?')
VAR = re.compile(r'^v0x[0-9a-f_]+ \.var(/s)? "([^"]+)", (-?\d+) (-?\d+)')
ARRAY = re.compile(r'^v0x[0-9a-f_]+ \.array(/s)? "([^"]+)", (-?\d+) (-?\d+), (-?\d+) (-?\d+)')


def read_vvp(path):
    scopes = {}
    current = None
    complete = False
    with open(path) as stream:
        for line in stream:
            match = SCOPE.match(line)
            if match:
                sid, kind, name, module, parent = match.groups()
                scopes[sid] = {"kind": kind, "name": name, "module": module, "parent": parent,
                               "vars": [], "arrays": []}
                current = sid
                continue
            if line.startswith(":file_names"):
                complete = True
                break
            if current is None:
                continue
            match = VAR.match(line)
            if match:
                scopes[current]["vars"].append((match.group(2), int(match.group(3)), int(match.group(4))))
                continue
            match = ARRAY.match(line)
            if match:
                scopes[current]["arrays"].append(tuple([match.group(2)] + [int(g) for g in match.groups()[2:]]))
    if not scopes or not complete:
        raise SystemExit("gen_targets: %s is not a complete vvp file" % path)
    for sid, scope in scopes.items():
        parts = []
        walk = sid
        while walk is not None:
            parts.append(scopes[walk]["name"])
            walk = scopes[walk]["parent"]
        scope["path"] = ".".join(reversed(parts))
    return scopes


COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
TOKEN = re.compile(r"\"(?:\\.|[^\"\\\n])*\"|\(\*(?!\))(?P<attribute>.*?)\*\)|\bmodule\s+(?P<module>\w+)"
                   r"|\bendmodule\b|\bbegin\b(?:\s*:\s*(?P<label>\w+))?|\bend\b", re.S)
HAND_VALUE = re.compile(r"\b%s\b(?:\s*=\s*\"(?P<value>[^\"]*)\")?" % HAND_ATTRIBUTE)
DECLARATION = re.compile(r"\s*(?:(?:input|output|inout)\s+)?(?:reg|logic)\b\s*(?:signed\b\s*)?(?:\[[^\]]*\]\s*)?")
NAME = re.compile(r"\s*([A-Za-z_]\w*)")
DIRECTIONS = ("input", "output", "inout")


def declared_names(text, position):
    """Names of the registers declared from position on, up to the ; or ) that ends the declaration."""
    match = DECLARATION.match(text, position)
    if not match:
        return None
    position = match.end()
    names = []
    while True:
        match = NAME.match(text, position)
        if not match or match.group(1) in DIRECTIONS:
            return names or None
        names.append(match.group(1))
        position = match.end()
        depth = 0
        while position < len(text):
            character = text[position]
            if character in "([{":
                depth += 1
            elif character in ")]}":
                if depth == 0:
                    return names
                depth -= 1
            elif character == ";" and depth == 0:
                return names
            elif character == "," and depth == 0:
                break
            position += 1
        else:
            return None
        position += 1


def read_hand_registers(paths, problems):
    """Registers with the tmr_hand attribute, by module and the named blocks around them, as
    {(module, (label, ...)): [(name, kind, where), ...]}, and the modules the files define."""
    found = defaultdict(list)
    modules = set()
    for path in paths:
        with open(path) as stream:
            text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), stream.read())
        module, blocks = None, []
        for match in TOKEN.finditer(text):
            token = match.group(0)
            if token.startswith('"'):
                continue
            if match.group("module"):
                module, blocks = match.group("module"), []
                modules.add(module)
            elif token == "endmodule":
                module = None
            elif token.startswith("begin"):
                blocks.append(match.group("label"))
            elif token == "end":
                if blocks:
                    blocks.pop()
            elif match.group("attribute") is not None:
                value = HAND_VALUE.search(match.group("attribute"))
                if value is None:
                    continue
                kind = (value.group("value") or "").strip()
                where = "%s:%d" % (path, text.count("\n", 0, match.start()) + 1)
                names = declared_names(text, match.end())
                if module is None or names is None:
                    problems.append("%s: %s is not on a register declaration inside a module" % (where, HAND_ATTRIBUTE))
                elif kind not in HAND_KINDS:
                    problems.append("%s: %s value '%s' is none of %s" % (where, HAND_ATTRIBUTE, kind, ", ".join(HAND_KINDS)))
                elif None in blocks:
                    problems.append("%s: %s register inside an unnamed block" % (where, HAND_ATTRIBUTE))
                else:
                    for name in names:
                        found[(module, tuple(blocks))].append((name, kind, where))
    return found, modules


def enclosing_module(scopes, scope):
    while scope["kind"] != "module":
        scope = scopes[scope["parent"]]
    return scope


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vvp")
    parser.add_argument("--root", default="tb_ppt_top.dut")
    parser.add_argument("--include", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--rtl", nargs="+", required=True,
                        help="every source file of the design, read for the tmr_hand attribute")
    args = parser.parse_args()

    scopes = read_vvp(args.vvp)
    design = [s for s in scopes.values() if s["path"] == args.root or s["path"].startswith(args.root + ".")]
    if not design:
        raise SystemExit("gen_targets: no scope under %s" % args.root)
    problems = []

    # TRIPLICATED STATE
    copies = {letter: [] for letter in "abc"}
    attribute_of = {}
    flipped = set()

    def add(letter, kind, path, width, group):
        if path in flipped:
            problems.append("%s is a target twice, so its flips would cancel" % path)
        flipped.add(path)
        copies[letter].append((kind, path, width, group))

    wanted, defined = read_hand_registers(args.rtl, problems)
    for module, name in PER_COPY_REGISTERS:
        wanted[(module, ())].append((name, "stage_bits", "per-copy register %s.%s" % (module, name)))
    present = set()
    matched = set()

    for scope in design:
        owner = enclosing_module(scopes, scope)
        present.add(owner["module"])
        if scope["kind"] == "module" and scope["module"] in COPY_MODULES:
            names, register, kind = COPY_MODULES[scope["module"]]
            found = [v for v in scope["vars"] if v[0] == register]
            if scope["name"] not in names or len(found) != 1:
                problems.append("%s (%s) is not named %s or has no register %s"
                                % (scope["path"], scope["module"], "/".join(names), register))
                continue
            path = scope["path"] + "." + register
            head, marker, tail = path.rpartition(scope["name"])
            add(scope["name"][-1], kind, path, abs(found[0][1] - found[0][2]) + 1, head + "*" + tail)

        # Hand-made copies, found by module and the named blocks between the module and the register
        blocks = []
        walk = scope
        while walk is not owner:
            blocks.append(re.sub(r"\[\d+\]$", "", walk["name"]))
            walk = scopes[walk["parent"]]
        key = (owner["module"], tuple(reversed(blocks)))
        for name, hand_kind, where in wanted.get(key, []):
            found = [v for v in scope["vars"] if v[0] == name]
            if len(found) != 1:
                problems.append("%s: no register %s in %s" % (where, name, scope["path"]))
                continue
            matched.add((key, name))
            msb, lsb = found[0][1], found[0][2]
            width = msb - lsb + 1
            path = scope["path"] + "." + name
            if hand_kind.endswith("_bits"):
                if width % 3 or msb < lsb:
                    problems.append("%s: %s is not a [3W-1:0] register of three copies" % (where, path))
                    continue
                size = width // 3
                for number in range(3):
                    low = lsb + number * size
                    select = "[%d]" % low if size == 1 else "[%d:%d]" % (low + size - 1, low)
                    add("abc"[number], "hand", path + select, size, path + "[*]")
                    attribute_of[path + select] = hand_kind
                continue
            mark = tmr_check.copy_mark(path)
            if mark is None:
                problems.append("%s: %s has no copy mark (_a, _b, _c or [0], [1], [2])" % (where, path))
                continue
            add("abc"[mark[1]], "hand", path, width, mark[0])
            attribute_of[path] = hand_kind

    # A hand-made register of a module in the design that was not found here is never flipped.
    for module in sorted(present - defined):
        problems.append("module %s of the design is in none of the files read for %s" % (module, HAND_ATTRIBUTE))
    absent = []
    for key, entries in sorted(wanted.items()):
        for name, hand_kind, where in entries:
            if (key, name) in matched:
                continue
            if key[0] in present:
                problems.append("%s: %s register %s of %s matches no register of the elaborated design"
                                % (where, hand_kind, ".".join(key[1] + (name,)), key[0]))
            else:
                absent.append("%s.%s (%s, module not in the design)" % (key[0], ".".join(key[1] + (name,)), where))

    for letter in "abc":
        copies[letter].sort(key=lambda entry: entry[3])
    shapes = [[(kind, group, width) for kind, path, width, group in copies[letter]] for letter in "abc"]
    if not (shapes[0] == shapes[1] == shapes[2]):
        odd = sorted(set(shapes[0]) ^ set(shapes[1]) | set(shapes[0]) ^ set(shapes[2]))
        problems.append("the three copies differ in number, place or width, first at %s" % (odd[:1] or "?"))

    # RAMS
    rams = []
    plain_arrays = []
    for scope in design:
        for name, high, low, msb, lsb in scope["arrays"]:
            owner = enclosing_module(scopes, scope)
            parent = enclosing_module(scopes, scopes[owner["parent"]])
            entry = {"path": scope["path"] + "." + name, "first": min(high, low), "words": abs(high - low) + 1,
                     "width": abs(msb - lsb) + 1, "module": owner["module"], "scope": owner["path"]}
            for key in ((parent["module"] + "/" + owner["module"], name), (owner["module"], name)):
                if key in SECDED_ARRAYS:
                    entry["label"], code, entry["when"] = SECDED_ARRAYS[key]
                    entry["kind"] = RAM_KINDS.index(entry["label"])
                    entry["code"] = code or entry["width"]
                    if entry["width"] % entry["code"]:
                        problems.append("array %s is not a whole number of %d-bit codewords" % (entry["path"], code))
                    rams.append(entry)
                    break
                if key in PLAIN_ARRAYS:
                    plain_arrays.append((entry["path"], entry["words"], entry["width"], PLAIN_ARRAYS[key]))
                    break
            else:
                problems.append("array %s in %s is neither a SECDED RAM nor a known pipeline array"
                                % (entry["path"], owner["module"]))
    rams.sort(key=lambda entry: entry["path"])

    if problems:
        for problem in problems:
            print("gen_targets: " + problem, file=sys.stderr)
        raise SystemExit(1)
    if not copies["a"] or not rams:
        raise SystemExit("gen_targets: no triplicated register or no SECDED RAM under %s" % args.root)

    # INCLUDE
    out = ["// Generated by tb/inject/gen_targets.py from the elaborated design, do not edit", ""]
    out.append("localparam integer COPY_TARGETS = %d;" % len(copies["a"]))
    out.append("localparam integer COPY_BITS = %d;" % sum(entry[2] for entry in copies["a"]))
    out.append("localparam integer RAM_TARGETS = %d;" % len(rams))
    out.append("localparam integer RAM_WIDEST = %d;" % max(entry["code"] for entry in rams))
    out.append("localparam integer RAM_KINDS = %d;" % len(RAM_KINDS))
    out.append("")
    for letter in "abc":
        out.append("task automatic flip_copy_%s(input [%d:0] kinds, inout integer bits);" % (letter, len(KINDS) - 1))
        out.append("    begin")
        for kind, path, width, group in copies[letter]:
            out.append("        if (kinds[%d]) begin %s = ~%s; bits = bits + %d; end"
                       % (KINDS.index(kind), path, path, width))
        out.append("    end")
        out.append("endtask")
        out.append("")

    # A word of several codewords gets the same position flipped in each of them.
    def flip_words(entry, indent):
        pattern = "mask[%d:0]" % (entry["code"] - 1)
        if entry["code"] != entry["width"]:
            pattern = "{%d{%s}}" % (entry["width"] // entry["code"], pattern)
        out.append("%sfor (i = %d; i < %d; i = i + 1) %s[i] = %s[i] ^ %s;"
                   % (indent, entry["first"], entry["first"] + entry["words"], entry["path"], entry["path"], pattern))
        out.append("%sfor (j = 0; j < %d; j = j + 1) bits = bits + %d * mask[j];"
                   % (indent, entry["code"], entry["words"] * entry["width"] // entry["code"]))

    # FIFO words are included here for the moments that flip every RAM at one instant.
    out.append("task automatic flip_rams(input [RAM_WIDEST-1:0] mask, input [RAM_KINDS-1:0] kinds, inout integer bits);")
    out.append("    integer i, j;")
    out.append("    begin")
    for entry in rams:
        out.append("        if (kinds[%d]) begin" % entry["kind"])
        flip_words(entry, "            ")
        out.append("        end")
    out.append("    end")
    out.append("endtask")
    out.append("")

    # One word of every table, for the error that the scrubber is made to correct
    out.append("task automatic flip_table_word(input [RAM_WIDEST-1:0] mask, input integer word, inout integer bits);")
    out.append("    integer j;")
    out.append("    begin")
    for entry in rams:
        if entry["label"] == "table":
            out.append("        %s[%d + word] = %s[%d + word] ^ mask[%d:0];"
                       % (entry["path"], entry["first"], entry["path"], entry["first"], entry["code"] - 1))
            out.append("        for (j = 0; j < %d; j = j + 1) bits = bits + mask[j];" % entry["code"])
    out.append("    end")
    out.append("endtask")
    out.append("")
    out.append("localparam integer TABLE_KIND = %d;" % RAM_KINDS.index("table"))
    out.append("localparam integer TABLE_WORDS = %d;"
               % min(entry["words"] for entry in rams if entry["label"] == "table"))

    # Each FIFO is flipped half a write clock after its writes-th accepted write, sampled at the falling edge.
    out.append("task automatic flip_fifos(input [RAM_WIDEST-1:0] mask, input [RAM_KINDS-1:0] kinds, input integer writes,")
    out.append("                          inout integer bits, inout integer done);")
    out.append("    begin")
    out.append("        fork")
    for entry in rams:
        if entry["when"] == "write":
            scope = entry["scope"]
            out.append("            if (kinds[%d]) begin : fifo_%d" % (entry["kind"], rams.index(entry)))
            out.append("                integer i, j, seen;")
            out.append("                seen = 0;")
            out.append("                while (seen < writes) begin")
            out.append("                    @(negedge %s.wr_clk);" % scope)
            out.append("                    if (%s.wr_valid === 1'b1 && %s.wr_ready === 1'b1) seen = seen + 1;" % (scope, scope))
            out.append("                end")
            out.append("                @(negedge %s.wr_clk);" % scope)
            flip_words(entry, "                ")
            out.append("                done = done + 1;")
            out.append("            end")
    out.append("        join")
    out.append("    end")
    out.append("endtask")
    out.append("")
    out.append("localparam integer FIFO_TARGETS = %d;" % sum(1 for entry in rams if entry["when"] == "write"))
    for when, name in (("write", "FIFO_KINDS"), ("readout", "READOUT_KINDS")):
        found = set(entry["kind"] for entry in rams if entry["when"] == when)
        out.append("localparam [RAM_KINDS-1:0] %s = %d'b%s;" % (
            name, len(RAM_KINDS), "".join("1" if k in found else "0" for k in reversed(range(len(RAM_KINDS))))))
    out.append("")
    out.append("// RAM kinds present: %s" % " ".join("%d=%s" % (k, RAM_KINDS[k])
                                                  for k in sorted(set(entry["kind"] for entry in rams))))
    with open(args.include, "w") as stream:
        stream.write("\n".join(out) + "\n")

    # INVENTORY
    inventory = ["TRIPLICATED STATE PER COPY"]
    by_kind = defaultdict(lambda: [0, 0])
    for kind, path, width, group in copies["a"]:
        by_kind[kind][0] += 1
        by_kind[kind][1] += width
    for kind in KINDS:
        inventory.append("  %-13s %5d cells %6d bits" % (kind, by_kind[kind][0], by_kind[kind][1]))
    inventory.append("SECDED RAMS (kind, arrays x words x bits)")
    by_ram = defaultdict(int)
    for entry in rams:
        by_ram[(entry["kind"], entry["label"], entry["words"], entry["width"], entry["code"])] += 1
    for (kind, label, words, width, code), count in sorted(by_ram.items()):
        inventory.append("  %d %-30s %3d x %4d x %3d, %d-bit codewords" % (kind, label, count, words, width, code))
    inventory.append("ARRAYS WITHOUT CHECK BITS")
    for path, words, width, reason in sorted(plain_arrays):
        inventory.append("  %s [%d x %d] %s" % (path, words, width, reason))
    inventory.append("HAND-MADE REGISTERS NOT IN THE DESIGN")
    inventory.extend("  " + entry for entry in absent)
    inventory.append("COPY A TARGETS")
    for kind, path, width, group in copies["a"]:
        inventory.append("  %-13s %4d %s%s" % (kind, width, path,
                                               " (%s)" % attribute_of[path] if path in attribute_of else ""))
    with open(args.inventory, "w") as stream:
        stream.write("\n".join(inventory) + "\n")

    print("gen_targets: per copy %d registers, %d synchronizer chains, %d reset chains, %d hand-made copies "
          "(%d bits), %d SECDED RAMs" % (by_kind["register"][0], by_kind["synchronizer"][0], by_kind["reset"][0],
                                         by_kind["hand"][0], sum(entry[2] for entry in copies["a"]), len(rams)))


if __name__ == "__main__":
    main()
