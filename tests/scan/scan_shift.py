#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Shift simulation through every scan chain of a level
# ============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
ICG_MODEL = Path(__file__).resolve().parent / "icg_model.sv"
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
FAMILIES = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PERIOD_NS = 10
MARGIN_CYCLES = 200


class Failure(Exception):
    pass


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} failed (see {log}):\n  " + "\n  ".join(tail))


def clean(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    order = {}
    section = "table"
    row = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("# order"):
            section = "order"
            continue
        if line.startswith("# receivers"):
            section = "receivers"
            continue
        if not line.strip() or line.startswith("#") or line.startswith("chain "):
            continue
        if section == "order":
            fields = line.split(None, 1)
            if len(fields) != 2 or not fields[0].isdigit():
                raise Failure(f"{path}: unparsed order line: {line}")
            order.setdefault(int(fields[0]), []).append(clean(fields[1]))
        elif section == "receivers":
            if not line.startswith("receiver "):
                raise Failure(f"{path}: unparsed receiver line: {line}")
        else:
            match = re.match(r"^(\d+)\s+(.+?)\s+(\d+|-)\s+(\d+)\s+(true|inverted|-)\s+(\d+|-)\s+(\S.*)$",
                             line)
            if match:
                chain, tree, length, latches, parity, _, first = match.groups()
                row = {"tree": tree, "length": None if length == "-" else int(length),
                       "latches": int(latches), "parity": parity, "first": clean(first)}
                chains[int(chain)] = row
            elif row is not None and line.startswith(" ") and "last" not in row:
                row["last"] = clean(line)
            else:
                raise Failure(f"{path}: unparsed line: {line}")
    if not chains:
        raise Failure(f"{path}: no chains")
    for chain, row in chains.items():
        if row["length"] is not None and len(order.get(chain, [])) != row["length"]:
            raise Failure(f"{path}: chain {chain} lists {len(order.get(chain, []))} flops "
                          f"for length {row['length']}")
    return chains, order


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def parse_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no module {top}")
    body = match.group(1)
    ports = []
    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if head:
            width = 1 if head.group(2) is None else abs(int(head.group(3)) - int(head.group(4))) + 1
            ports.append((head.group(1), clean(head.group(5)), width))
            continue
        if statement.startswith(("wire ", "(", "module ")) or statement.startswith("wire\t"):
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases.append((clean(assign.group(1)), clean(assign.group(2))))
            continue
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3)):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first
                bits = [clean(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = clean(net)
        instances[clean(cell.group(2))] = (cell.group(1), pins)
    return ports, instances, aliases


def trace_chains(instances, aliases, chains, blocks):
    root = {}
    target = None

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)

    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(find(net), []).append((name, cell, pin))

    # Repair can put buffers between a flop and the next scan input, so each
    # step follows buffers and inverters to the single scan load beyond them.
    def scan_loads(net, inverted, depth=0):
        found = []
        if net == target:
            found.append(("port", None, None, inverted))
        for name, cell, pin in loads.get(net, []):
            if pin == "SI" and cell.startswith("SDF"):
                found.append((name, cell, "QN", inverted))
            elif pin == "D" and cell.startswith("DLL"):
                found.append((name, cell, "Q", inverted))
            elif cell in blocks and pin.startswith("scan_in["):
                found.append((name, cell, pin.replace("scan_in", "scan_out"), inverted))
            elif pin == "A" and re.match(r"^(BUF|HB\d|INV)", cell) and depth < 64:
                output = instances[name][1].get("Y")
                if output:
                    found += scan_loads(find(output), inverted ^ cell.startswith("INV"), depth + 1)
        return found

    traced = {}
    for chain in chains:
        net = find(f"scan_in[{chain}]")
        target = find(f"scan_out[{chain}]")
        flops = []
        length = 0
        inverted = False
        latches = 0
        seen = set()
        error = None
        while True:
            if net in seen:
                error = "loop"
                break
            seen.add(net)
            steps = scan_loads(net, inverted)
            if len(steps) != 1:
                error = f"{len(steps)} scan loads after {len(flops)} flops (net {net})"
                break
            name, cell, output, inverted = steps[0]
            if name == "port":
                break
            pins = instances[name][1]
            if output not in pins:
                error = f"{name} has no {output} connection"
                break
            if cell.startswith("SDF"):
                flops.append(name)
                length += 1
                inverted = not inverted
            elif cell.startswith("DLL"):
                latches += 1
            else:
                index = int(re.search(r"\[(\d+)\]", output).group(1))
                block_length, block_parity = blocks[cell][index]
                flops.append(f"{name}/{output}")
                length += block_length
                inverted ^= block_parity == "inverted"
            net = find(pins[output])
        traced[chain] = {"flops": flops, "length": length, "latches": latches,
                         "parity": "inverted" if inverted else "true", "error": error}
    return traced


def check_structure(chains, order, traced):
    failures = {}
    for chain, row in sorted(chains.items()):
        trace = traced[chain]
        problems = []
        if trace["error"]:
            problems.append(trace["error"])
        elif row["length"] is not None:
            if trace["length"] != row["length"]:
                problems.append(f"traced length {trace['length']}, recorded {row['length']}")
            if trace["parity"] != row["parity"]:
                problems.append(f"traced parity {trace['parity']}, recorded {row['parity']}")
            if trace["latches"] != row["latches"]:
                problems.append(f"traced {trace['latches']} lockup latches, recorded {row['latches']}")
            mismatch = [position for position, (a, b)
                        in enumerate(zip(trace["flops"], order.get(chain, []))) if a != b]
            if mismatch:
                first = mismatch[0]
                problems.append(f"{len(mismatch)} flops out of the recorded order, first at "
                                f"position {first} ({trace['flops'][first]})")
        failures[chain] = problems
    return failures


def logic_netlist(path, target):
    """Copy a netlist without its physical-only cells, which have no model."""
    text = path.read_text()
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP|FILL)\w*\s+\S+\s*\(\);\n", "", text, flags=re.M)
    target.write_text(text)
    return target


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(work, flavors):
    libraries = []
    for flavor in sorted(flavors):
        for family in FAMILIES:
            found = sorted(LIBRARY.glob(f"asap7sc7p5t_{family}_{FLAVORS[flavor]}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no {family} {FLAVORS[flavor]} TT Liberty in {LIBRARY}")
            libraries.append(found[0])
    key = hashlib.sha256("\n".join(str(path) for path in libraries).encode()).hexdigest()[:12]
    models = work / f"cells_{key}.v"
    if models.exists():
        return models
    unpacked = work / "liberty"
    unpacked.mkdir(exist_ok=True)
    commands = []
    for path in libraries:
        target = unpacked / path.name.replace(".gz", "")
        if path.suffix == ".gz":
            with gzip.open(path, "rb") as source, open(target, "wb") as sink:
                shutil.copyfileobj(source, sink)
        else:
            shutil.copyfile(path, target)
        commands.append(f"read_liberty -ignore_miss_func {target}")
    commands.append(f"write_verilog -noattr {models}.tmp")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "yosys_cells.log")
    os.replace(f"{models}.tmp", models)
    return models


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def scan_clock_ports(sdc):
    text = Path(sdc).read_text()
    match = re.search(r"create_clock\s+-name\s+scan_clk\b.*?\[get_ports\s+\{?([^}\]]+)\}?\]", text)
    if not match:
        raise Failure(f"{sdc}: no create_clock for scan_clk")
    return match.group(1).split()


# Each cycle samples scan_out and changes scan_in a quarter period after the
# falling edge, so a chain that begins with falling-edge flops still takes
# exactly one cycle a flop.
def write_bench(path, top, ports, cycles, clocks):
    width = dict((name, size) for _, name, size in ports)["scan_in"]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, name, size in ports:
        vector = "" if size == 1 else f"[{size - 1}:0] "
        lines.append(f"  logic {vector}{name};")
    lines += ["", f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;",
              "  integer out_file;", ""]
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]
    lines.append("  initial begin")
    for direction, name, size in ports:
        if direction != "input" or name == "scan_in":
            continue
        value = "1'b1" if name in ("test_mode", "scan_en") else f"{size}'d0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    scan_in = '0;",
        '    $readmemb("pattern.txt", pattern);',
        '    out_file = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{PERIOD_NS / 2} " + " ".join(f"{clock} = 1'b0;" for clock in clocks),
        f"      #{PERIOD_NS / 4};",
        '      $fwrite(out_file, "%b\\n", scan_out);',
        f"      scan_in = pattern[cycle][{width - 1}:0];",
        f"      #{PERIOD_NS / 4} " + " ".join(f"{clock} = 1'b1;" for clock in clocks),
        "    end",
        "    $fclose(out_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def measure(inputs, outputs):
    """The delay and parity that reproduce the pattern at scan_out, or None."""
    cycles = len(inputs)
    best = None
    for delay in range(0, cycles - MARGIN_CYCLES // 2):
        for inverted in (False, True):
            if all(outputs[t] == (inputs[t - delay] ^ inverted) for t in range(delay, cycles)):
                best = (delay, "inverted" if inverted else "true")
                break
        if best:
            break
    return best


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("--level", default="bf_lane")
    parser.add_argument("--odb", help="stitched database (its netlist is written here)")
    parser.add_argument("--netlist", help="stitched netlist, in place of --odb")
    parser.add_argument("--chains", help="scan_chains.txt of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST,CHAINS of a hardened block, for a top level")
    parser.add_argument("--models", nargs="*", help="behavioural macro models (default rtl/models)")
    parser.add_argument("--sdc", help="shift-mode constraints naming the scan clock's ports")
    parser.add_argument("--work", help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level = args.level
    results = ROOT / f"build/{level}/results/asap7/{level}/base"
    reports = ROOT / f"build/{level}/reports/asap7/{level}/base"
    chains_path = Path(args.chains or reports / "scan_chains.txt")
    work = Path(args.work or ROOT / f"build/scan/sim_{level}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Netlist of the level
    if args.netlist:
        netlist = Path(args.netlist)
    else:
        odb = Path(args.odb or results / "3_place.odb")
        if not odb.exists():
            raise Failure(f"no database {odb}")
        netlist = work / f"{level}.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
        run(["openroad", "-exit", "-no_init", "-threads", "3", str(script)], work / "openroad.log")
    if not netlist.exists():
        raise Failure(f"no netlist {netlist}")

    netlist = logic_netlist(netlist, work / f"{level}_logic.v")

    chains, order = read_chains(chains_path)
    ports, instances, aliases = parse_netlist(netlist, level)

    # Hardened blocks, each with its own netlist and chain report
    blocks = {}
    sources = [netlist]
    for entry in args.block:
        name, paths = entry.split("=", 1)
        block_netlist, block_chains = paths.split(",", 1)
        block_rows, _ = read_chains(block_chains)
        blocks[name] = {index: (row["length"], row["parity"]) for index, row in block_rows.items()}
        if not Path(block_netlist).exists():
            raise Failure(f"no netlist {block_netlist}")
        sources.append(logic_netlist(Path(block_netlist), work / f"{name}_logic.v"))
    for name, (cell, _) in instances.items():
        if cell not in blocks and not re.search(r"_ASAP7_75t_|^fake", cell):
            raise Failure(f"instance {name} of {cell} has no model")
    for index, row in chains.items():
        if row["length"] is None:
            cell = row["tree"].split()[-1]
            if cell not in blocks:
                raise Failure(f"chain {index} passes through {cell}, which was not given")

    # Static trace against the report
    traced = trace_chains(instances, aliases, chains, blocks)
    structure = check_structure(chains, order, traced)

    # Simulation
    flavors = set()
    for source in sources:
        flavors.update(re.findall(r"_ASAP7_75t_(SL|L|R)\b", source.read_text()))
    models = cell_models(work, flavors)
    # Long enough for the longest chain, as traced or as recorded
    lengths = [traced[index]["length"] for index in chains]
    lengths += [row["length"] for row in chains.values() if row["length"] is not None]
    lengths += [length for rows in blocks.values() for length, _ in rows.values()]
    cycles = max(lengths) + MARGIN_CYCLES
    chain_indices = sorted(chains)
    widths = dict((name, size) for _, name, size in ports)
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
        raise Failure(f"{level} has no scan_in and scan_out of one width")
    width = widths["scan_in"]
    if max(chain_indices) >= width:
        raise Failure(f"chain {max(chain_indices)} has no scan port")
    rng = random.Random(args.seed)
    patterns = [[rng.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (work / "pattern.txt").write_text(
        "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in patterns))
    clock_patterns = scan_clock_ports(args.sdc or ROOT / f"constraints/{level}.shift.sdc")
    names = [name for _, name, _ in ports]
    missing = [pattern for pattern in clock_patterns if not fnmatch.filter(names, pattern)]
    if missing:
        raise Failure(f"scan clock ports {missing} are not ports of {level}")
    clocks = [name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in clock_patterns)]
    write_bench(work / "scan_shift_tb.sv", level, ports, cycles, clocks)

    build_start = time.time()
    object_dir = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-Mdir", str(object_dir), "-o", "scan_shift_sim",
               "--build-jobs", "3", "-CFLAGS", "-O0",
               str(work / "scan_shift_tb.sv"), str(models), str(ICG_MODEL)]
    models_used = any(cell.startswith("fake") for cell, _ in instances.values())
    macro_models = args.models if args.models is not None else sorted((ROOT / "rtl/models").glob("*.sv"))
    if models_used and not macro_models:
        raise Failure("the netlist holds macros but no models were given")
    command += [str(path) for path in (macro_models if models_used else [])]
    command += [str(path) for path in sources]
    run(command, work / "verilator.log", timeout=7200)
    sim_start = time.time()
    run([str(object_dir / "scan_shift_sim")], work / "simulation.log", cwd=work)
    sim_end = time.time()

    rows = (work / "scan_out.txt").read_text().split()
    if len(rows) != cycles:
        raise Failure(f"simulation wrote {len(rows)} cycles of {cycles}")
    outputs = []
    for row in rows:
        if not re.fullmatch(r"[01]+", row) or len(row) != width:
            raise Failure(f"unparsed scan_out line: {row}")
        outputs.append([int(bit) for bit in reversed(row)])

    failed = 0
    print(f"{'chain':>5} {'tree':<24} {'length':>7} {'parity':<9} {'measured':>9} {'parity':<9} result")
    for index in chain_indices:
        row = chains[index]
        expected_length = row["length"] if row["length"] is not None else traced[index]["length"]
        expected_parity = row["parity"] if row["parity"] != "-" else traced[index]["parity"]
        found = measure([pattern[index] for pattern in patterns],
                        [output[index] for output in outputs])
        problems = list(structure[index])
        if found is None:
            problems.append("no delay and parity reproduce the pattern")
            measured = ("-", "-")
        else:
            measured = found
            if found[0] != expected_length:
                problems.append(f"shifts in {found[0]} cycles, recorded {expected_length}")
            if found[1] != expected_parity:
                problems.append(f"parity {found[1]}, recorded {expected_parity}")
        verdict = "PASS" if not problems else "FAIL"
        failed += verdict == "FAIL"
        print(f"{index:>5} {row['tree']:<24} {expected_length:>7} {expected_parity:<9} "
              f"{measured[0]:>9} {measured[1]:<9} {verdict}")
        for problem in problems:
            print(f"      {problem}")

    print(f"scan_shift: {level}, {len(chain_indices)} chains, {cycles} shift cycles, "
          f"build {sim_start - build_start:.0f} s, simulation {sim_end - sim_start:.0f} s, "
          f"total {time.time() - start:.0f} s")
    if failed:
        print(f"scan_shift: FAIL, {failed} of {len(chain_indices)} chains")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: FAIL, cannot run: {error}")
        sys.exit(2)
