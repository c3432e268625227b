#!/usr/bin/env python3
"""Scan shift simulation of the routed netlist"""

import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
import time

CHAINS = 8
TABLES = {"timing", "internal_power", "leakage_power", "receiver_capacitance", "output_current_rise",
          "output_current_fall"}
MARGIN_CYCLES = 64
SHIFT_PERIOD_NS = 10


class CannotRun(Exception):
    pass


def say(text):
    print(f"scan_shift_sim: {text}", flush=True)


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


def tokens(text):
    """Split Liberty text into words, with a line end as ';', since some attributes lack theirs."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    return [";" if word == "\n" else word for word in TOKEN.findall(text)]


def parse_group(items, start):
    """Parse the statements of a group from the token after its '{' to its '}'."""
    body = []
    k = start
    while k < len(items):
        word = items[k]
        if word == "}":
            return body, k + 1
        if word == ";":
            k += 1
            continue
        if k + 1 < len(items) and items[k + 1] == ":":
            value = []
            k += 2
            while items[k] not in (";", "}"):
                value.append(items[k])
                k += 1
            body.append(("attr", word, " ".join(value).strip('"')))
            continue
        if k + 1 < len(items) and items[k + 1] == "(":
            args = []
            k += 2
            while items[k] != ")":
                if items[k] not in (",", ";"):
                    args.append(items[k].strip('"'))
                k += 1
            k += 1
            while k + 1 < len(items) and items[k] == ";" and items[k + 1] in (";", "{"):
                k += 1
            if k < len(items) and items[k] == "{":
                inner, k = parse_group(items, k + 1)
                body.append(("group", word, args, inner))
            else:
                body.append(("complex", word, args))
            continue
        raise CannotRun(f"unparsed Liberty text near '{' '.join(items[k:k + 8])}'")
    raise CannotRun("Liberty group without its closing brace")


def cell_sections(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    sections = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        k = match.end()
        while depth and k < len(text):
            brace = text.find("}", k)
            opening = text.find("{", k)
            if brace < 0:
                raise CannotRun(f"{path}: cell {name} is not closed")
            if 0 <= opening < brace:
                depth += 1
                k = opening + 1
            else:
                depth -= 1
                k = brace + 1
        sections[name] = text[match.end():k - 1]
    return sections


def attribute(body, name):
    for item in body:
        if item[0] == "attr" and item[1] == name:
            return item[2]
    return None


def groups(body, name):
    return [item for item in body if item[0] == "group" and item[1] == name]


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        for name, section in cell_sections(path, wanted - set(cells)).items():
            items = tokens(section)

            # Drop the tables, which are large and never needed here
            kept = []
            k = 0
            while k < len(items):
                if items[k] in TABLES and k + 1 < len(items) and items[k + 1] == "(":
                    while items[k] != "{":
                        k += 1
                    depth = 1
                    k += 1
                    while depth:
                        depth += {"{": 1, "}": -1}.get(items[k], 0)
                        k += 1
                    continue
                kept.append(items[k])
                k += 1
            body, _ = parse_group(kept + ["}"], 0)
            cells[name] = body
    return cells


# Liberty functions to Verilog

def expression(text, names):
    """Translate a Liberty function, binding ' and ! first, then ^, then AND, then OR."""
    text = text.strip().strip('"')
    parts = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'^*&|+]|\s+", text)
    if "".join(parts) != text:
        raise CannotRun(f"unparsed function '{text}'")

    # Read a space as an AND only where it stands between two operands
    cleaned = []
    for k, part in enumerate(parts):
        if not part.isspace():
            cleaned.append(part)
            continue
        before = next((x for x in reversed(parts[:k]) if not x.isspace()), None)
        after = next((x for x in parts[k + 1:] if not x.isspace()), None)
        if before and after and before not in {"(", "!", "^", "*", "&", "|", "+"} and \
                after not in {")", "'", "^", "*", "&", "|", "+"}:
            cleaned.append("*")
    position = [0]

    def peek():
        return cleaned[position[0]] if position[0] < len(cleaned) else None

    def take():
        position[0] += 1
        return cleaned[position[0] - 1]

    def operand():
        item = take()
        if item == "!":
            value = f"~{operand()}"
        elif item == "(":
            value = f"({disjunction()})"
            if take() != ")":
                raise CannotRun(f"unbalanced function '{text}'")
        elif item in ("0", "1"):
            value = f"1'b{item}"
        elif item and re.match(r"[A-Za-z_]", item):
            if item not in names:
                raise CannotRun(f"function '{text}' names unknown pin {item}")
            value = item
        else:
            raise CannotRun(f"unparsed function '{text}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value = f"({value} ^ {operand()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&"):
            take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position[0] != len(cleaned):
        raise CannotRun(f"unparsed function '{text}'")
    return result


def clock_edge(text, names):
    text = text.strip().strip('"')
    match = re.fullmatch(r"(!?)\s*([A-Za-z_][A-Za-z0-9_]*)", text)
    if not match or match.group(2) not in names:
        raise CannotRun(f"clock '{text}' is not a single pin")
    return ("negedge" if match.group(1) else "posedge"), match.group(2)


def check_gate_table(name, body):
    """Confirm that a clock gate's state table is a latch open while CLK is low that holds ENA or SE."""
    tables = groups(body, "statetable")
    if len(tables) != 1:
        raise CannotRun(f"{name}: clock gate without one state table")
    inputs = tables[0][2][0].split()
    rows = [row.split(":") for row in attribute(tables[0][3], "table").replace("\\", " ").split(",")]
    if inputs != ["CLK", "ENA", "SE"]:
        raise CannotRun(f"{name}: state table inputs {inputs}")
    for clock in (0, 1):
        for enable in (0, 1):
            for test in (0, 1):
                values = {"CLK": clock, "ENA": enable, "SE": test}
                outcome = None
                for condition, _, following in rows:
                    fields = condition.split()
                    if all(field == "-" or (field == "H") == bool(values[pin]) for field, pin in zip(fields, inputs)):
                        outcome = following.strip()
                        break
                wanted = "N" if clock else ("H" if enable or test else "L")
                if outcome != wanted:
                    raise CannotRun(f"{name}: state table gives {outcome} for CLK={clock} ENA={enable} SE={test}")


def cell_module(name, body):
    pins = groups(body, "pin")
    directions = {}
    functions = {}
    for pin in pins:
        pin_name = pin[2][0]
        directions[pin_name] = attribute(pin[3], "direction")
        functions[pin_name] = attribute(pin[3], "function") or attribute(pin[3], "state_function")
    ports = [pin for pin, direction in directions.items() if direction in ("input", "output")]
    inputs = [pin for pin in ports if directions[pin] == "input"]
    outputs = [pin for pin in ports if directions[pin] == "output"]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    names = set(inputs)

    flops = groups(body, "ff")
    latches = groups(body, "latch")
    gate = attribute(body, "clock_gating_integrated_cell")
    if len(flops) + len(latches) + (1 if gate else 0) > 1:
        raise CannotRun(f"{name}: more than one storage group")
    for kind, group in [("ff", g) for g in flops] + [("latch", g) for g in latches]:
        state, inverse = group[2][0], group[2][1]
        for key in ("clear", "preset"):
            if attribute(group[3], key):
                raise CannotRun(f"{name}: {kind} with {key} is not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        names |= {state, inverse}
        if kind == "ff":
            edge, clock = clock_edge(attribute(group[3], "clocked_on"), names)
            lines.append(f"  always @({edge} {clock}) {state} <= {expression(attribute(group[3], 'next_state'), names)};")
        else:
            enable = expression(attribute(group[3], "enable"), names)
            data = expression(attribute(group[3], "data_in"), names)
            lines.append(f"  always @* if ({enable}) {state} <= {data};")
    if gate:
        if not gate.startswith("latch_posedge"):
            raise CannotRun(f"{name}: clock gate of kind {gate} is not modelled")
        check_gate_table(name, body)
        internal = [pin for pin, direction in directions.items() if direction == "internal"]
        if len(internal) != 1:
            raise CannotRun(f"{name}: clock gate without one internal node")
        state = internal[0]
        lines.append(f"  reg {state};")
        lines.append(f"  always @* if (!CLK) {state} <= ENA | SE;")
        names.add(state)
    for pin in outputs:
        if not functions[pin]:
            raise CannotRun(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(functions[pin], names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Netlist and chain report

def netlist_cells(path):
    cells = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.add(match.group(1))
    return cells


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            header = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) lockup (\d+)\s+scan_out_inverted ([01])$",
                              line.strip())
            if header:
                chains.append({"index": int(header.group(1)), "flops": int(header.group(4)),
                               "lockups": int(header.group(5)), "inverted": int(header.group(6)),
                               "members": [], "lockup_names": []})
                continue
            flop = re.match(r"\s+(\d+)\s+flop\s+(\S+)\s+([01])\s+(\S+)$", line)
            lockup = re.match(r"\s+-\s+lockup\s+(\S+)\s+-\s+(\S+)\s+(\S+)$", line)
            if flop and chains:
                chains[-1]["members"].append((int(flop.group(1)), int(flop.group(3)), flop.group(4)))
            elif lockup and chains:
                chains[-1]["lockup_names"].append(lockup.group(2))
            else:
                raise CannotRun(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if len(chains) != CHAINS:
        raise CannotRun(f"{path}: {len(chains)} chains, expected {CHAINS}")
    for chain in chains:
        members = chain["members"]
        if len(members) != chain["flops"] or [m[0] for m in members] != list(range(1, len(members) + 1)):
            raise CannotRun(f"{path}: chain {chain['index']} lists {len(members)} flops against {chain['flops']}")
        if len(chain["lockup_names"]) != chain["lockups"]:
            raise CannotRun(f"{path}: chain {chain['index']} lists {len(chain['lockup_names'])} lockup latches")
        # Each flop stores the bit inverted once for each QN before it
        for position, inverted, name in members:
            if inverted != (position - 1) % 2:
                raise CannotRun(f"{path}: chain {chain['index']} flop {position} has inversion {inverted}")
        if chain["inverted"] != len(members) % 2:
            raise CannotRun(f"{path}: chain {chain['index']} scan_out inversion {chain['inverted']} for {len(members)} flops")
    return chains


def broken_copy(netlist, chains, mode, chain_index, target):
    """Write a copy of the netlist with one chain broken in the middle."""
    members = chains[chain_index]["members"]
    first = members[len(members) // 2][2]
    second = members[len(members) // 2 + 1][2]
    with open(netlist) as handle:
        text = handle.read()

    def scan_input(name):
        escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else re.escape(name) + r"\s"
        match = re.search(r"\s(?:" + escaped + r")\s*\((.*?)\);", text, flags=re.S)
        if not match:
            raise CannotRun(f"flop {name} not found in {netlist}")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if not pin:
            raise CannotRun(f"flop {name} has no SI connection")
        return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)

    if mode == "swap":
        (start_a, end_a, net_a), (start_b, end_b, net_b) = scan_input(first), scan_input(second)
        edits = sorted([(start_a, end_a, net_b), (start_b, end_b, net_a)], reverse=True)
        note = f"scan inputs of {first} and {second} swapped"
    else:
        start_a, end_a, net_a = scan_input(first)
        edits = [(start_a, end_a, "")]
        note = f"scan input of {first} left open"
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    return note


# Testbench

def order_checks(chains):
    """Compare every flop's QN with its place in the chain report once the pattern fills the chains."""
    lines = []
    for chain in chains:
        for position, inverted, name in chain["members"]:
            reference = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "
            expected = f"pattern[cycle - {position - 1}][{chain['index']}] ^ 1'b{1 - inverted}"
            lines.append(f"      if (u_design.{reference}.QN !== ({expected})) misplace({chain['index']}, \"{name}\");")
    return "\n".join(lines)


def testbench(path, chains, cycles, pattern_file):
    lengths = ", ".join(str(len(chains[c]["members"])) for c in range(CHAINS))
    inverted = "".join(str(chains[c]["inverted"]) for c in reversed(range(CHAINS)))
    text = f"""// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {CHAINS}'b{inverted};

  logic tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int checked [CHAINS];
  int mismatched [CHAINS];
  int first_miss [CHAINS];
  int misplaced [CHAINS];
  string first_misplaced [CHAINS];

  function automatic void misplace(int chain, string name);
    if (misplaced[chain] == 0) first_misplaced[chain] = name;
    misplaced[chain]++;
  endfunction

  // Hold the design in shift, with both clocks from the tester
  ocana_cmp u_design (
    .clk(tester_clock), .rst_n(1'b1),
    .s_axis_tdata('0), .s_axis_tvalid(1'b0), .s_axis_tready(), .s_axis_tlast(1'b0),
    .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tready(1'b0), .m_axis_tlast(), .m_axis_tuser(),
    .hclk(tester_clock), .hresetn(1'b1), .hsel(1'b0), .haddr('0), .htrans('0), .hwrite(1'b0),
    .hsize('0), .hwdata('0), .hready(1'b1), .hrdata(), .hreadyout(), .hresp(), .irq(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      mismatched[c] = 0;
      first_miss[c] = -1;
      misplaced[c] = 0;
      first_misplaced[c] = "-";
    end

    // Let the clock gates open before the first edge
    #({SHIFT_PERIOD_NS});
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #({SHIFT_PERIOD_NS / 2}) tester_clock = 1'b1;
      #({SHIFT_PERIOD_NS / 2}) tester_clock = 1'b0;

      // Compare once the bit shifted in LENGTH edges ago reaches scan_out
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c] - 1) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[cycle - LENGTH[c] + 1][c] ^ INVERTED[c])) begin
            mismatched[c]++;
            if (first_miss[c] < 0) first_miss[c] = cycle;
          end
        end
      end
      if (cycle % 500 == 0) $display("SHIFT cycle %0d of %0d", cycle, CYCLES);
      if (cycle == CYCLES - 1) begin
{order_checks(chains)}
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d checked %0d mismatched %0d first %0d misplaced %0d %s", c, LENGTH[c],
               checked[c], mismatched[c], first_miss[c], misplaced[c], first_misplaced[c]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def patterns(path, chains, cycles, seed):
    """Write a pattern for each chain: a fixed head with both transitions, then random bits."""
    generator = random.Random(seed)
    head = [0, 0, 1, 1, 0, 1, 0, 0, 0, 1, 1, 1]
    rows = []
    for cycle in range(cycles):
        bits = []
        for chain in range(CHAINS):
            if cycle < len(head):
                bit = head[cycle] ^ (chain & 1)
            else:
                bit = generator.getrandbits(1)
            bits.append(bit)
        rows.append("".join(str(bits[c]) for c in reversed(range(CHAINS))))
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files whose functions model the cells")
    parser.add_argument("--model", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top} and {sources} in place of the names")
    parser.add_argument("--break-chain", choices=["swap", "open"], help="simulate a copy with one chain broken")
    parser.add_argument("--chain", type=int, default=3, help="chain to break")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()

    try:
        for path in [args.netlist, args.chains] + args.liberty + args.model:
            if not os.path.isfile(path):
                raise CannotRun(f"missing {path}")
        os.makedirs(args.work, exist_ok=True)

        chains = read_chains(args.chains)
        lengths = [len(chain["members"]) for chain in chains]
        say(f"{args.chains}: {CHAINS} chains of {' '.join(map(str, lengths))} flops, "
            f"{sum(chain['lockups'] for chain in chains)} lockup latches")

        netlist = args.netlist
        if args.break_chain:
            netlist = os.path.join(args.work, "broken.v")
            note = broken_copy(args.netlist, chains, args.break_chain, args.chain, netlist)
            say(f"chain {args.chain} broken in {netlist}: {note}")

        # Model every cell of the netlist from its Liberty function
        used = netlist_cells(netlist)
        macros = {os.path.splitext(os.path.basename(path))[0] for path in args.model}
        cells = read_cells(args.liberty, used - macros)
        physical = {name for name in used - macros - set(cells) if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
        missing = sorted(used - macros - set(cells) - physical)
        if missing:
            raise CannotRun(f"no Liberty cell for {' '.join(missing)}")
        cell_file = os.path.join(args.work, "cells.v")
        with open(cell_file, "w") as handle:
            handle.write("// Cell models from the Liberty functions\n`timescale 1ns/1ps\n\n")
            for name in sorted(cells):
                handle.write(cell_module(name, cells[name]) + "\n\n")
            for name in sorted(physical):
                handle.write(f"module {name} ();\nendmodule\n\n")
        say(f"{len(cells)} cell models written from Liberty to {cell_file}")

        cycles = max(lengths) * 2 + MARGIN_CYCLES
        pattern_file = os.path.abspath(os.path.join(args.work, "pattern.mem"))
        patterns(pattern_file, chains, cycles, args.seed)
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        testbench(bench, chains, cycles, pattern_file)

        sources = " ".join(shlex.quote(path) for path in [bench, cell_file] + args.model + [netlist])
        command = args.simulator.format(top="scan_shift_tb", sources=sources)
        log_path = os.path.join(args.work, "simulation.log")
        say(f"shifting {cycles} cycles with scan_en and test_mode high, log in {log_path}")
        with open(log_path, "w") as log:
            try:
                process = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                         timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CannotRun(f"simulation passed its time-out of {args.timeout} s")
        with open(log_path) as log:
            text = log.read()
        if process.returncode != 0 or "SHIFT DONE" not in text:
            tail = "\n".join(text.strip().splitlines()[-15:])
            raise CannotRun(f"simulation ended with exit {process.returncode} before its end\n{tail}")
    except (CannotRun, OSError) as error:
        say(f"cannot check: {error}")
        say("FAIL (the simulation could not run)")
        return 2

    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) checked (\d+) mismatched (\d+) first (-?\d+) misplaced (\d+) (\S+)$",
                             text, re.M):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:6]] + [match.group(7)]
    if sorted(results) != list(range(CHAINS)):
        say(f"cannot check: the log reports chains {sorted(results)}")
        say("FAIL (the simulation could not run)")
        return 2
    not_shifting = []
    out_of_order = []
    for chain in range(CHAINS):
        length, checked, mismatched, first, misplaced, example = results[chain]
        detail = f", first at cycle {first}" if mismatched else ""
        if misplaced:
            detail += f", {misplaced} flops off their reported place (first {example})"
        if mismatched or checked <= length:
            not_shifting.append(str(chain))
        if misplaced:
            out_of_order.append(str(chain))
        state = "MISS" if mismatched or misplaced or checked <= length else "ok"
        say(f"  chain {chain}: {length} flops, inverted {chains[chain]['inverted']}, lockups {chains[chain]['lockups']}, "
            f"{checked} bits checked at scan_out, {mismatched} wrong{detail}  {state}")

    seconds = time.time() - started
    summary = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops in all, {seconds:.0f} s"
    faults = []
    if not_shifting:
        faults.append(f"chains {' '.join(not_shifting)} do not shift")
    if out_of_order:
        faults.append(f"chains {' '.join(out_of_order)} differ from the chain report")
    if faults:
        say(f"FAIL {', '.join(faults)} ({summary})")
        return 1
    say(f"PASS every chain shifts from scan_in to scan_out in the reported order ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
