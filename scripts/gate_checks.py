import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_DIR = ROOT / "tb" / "gate"
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("fake*.v"))
VOLTAGE_FLAVOURS = ("L", "SL", "R")

CHAINS = 10
CONTEXT_MACRO = "fakeregfile_64x64"
CONTEXT_MACROS = 3                      # two front words and one back word a stream
LOOP_BOUND = 47                         # cycles from context read to write-back


class CheckError(Exception):
    pass


# TOOLS
def run(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=ROOT)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} did not finish within {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log_path}")


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    if os.environ.get("FLOW_HOME"):
        return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set")


# CELL MODELS
# The kit has Verilog models of its RVT cells only. LVT and SLVT cells have the same
# function, so each model file is copied under their names into the work folder.
def cell_models(work):
    source = platform_dir() / "verilog" / "stdcell"
    files = sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]
    if len(files) < 2 or not all(path.exists() for path in files):
        raise CheckError(f"no cell models in {source}")
    folder = work / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    models = []
    for path in files:
        text = path.read_text()
        for flavour in VOLTAGE_FLAVOURS:
            model = folder / f"{path.stem}_{flavour}.v"
            model.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(model)
    return models


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def read_netlist(path):
    if not path.exists():
        raise CheckError(f"netlist {path} does not exist")
    text = path.read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if master != "module":
            instances[name.lstrip("\\")] = master
    if not re.search(r"^\s*module\s+demod\b", text, re.M) or not instances:
        raise CheckError(f"{path} holds no demod module with instances")
    return instances


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def build(work, top, benches, netlist, timeout):
    models = cell_models(work) + MACRO_MODELS
    instances = read_netlist(netlist)
    missing = sorted(set(instances.values()) - defined_modules(models))
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:5])}")
    (work / "simulation.vvp").unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(work / "simulation.vvp"), "-s", top, "-I", str(work)]
    command += [str(path) for path in benches] + [str(netlist)] + [str(path) for path in models]
    run(command, work / "compile.log", timeout)

    # An Icarus release before 13 leaves the delayed copies of D and CLK that the cell
    # models take from their timing checks undriven, and every flop then holds X.
    if re.search(r"delayed signal .* will not be driven", (work / "compile.log").read_text()):
        raise CheckError(f"iverilog leaves the cell models' delayed signals undriven, see {work / 'compile.log'}")
    return instances


def simulate(work, plusargs, timeout):
    log_path = work / "simulation.log"
    run(["vvp", "-n", str(work / "simulation.vvp")] + plusargs, log_path, timeout)
    text = log_path.read_text()
    failures = re.findall(r"^BENCH FAIL (.*)$", text, re.M)
    if not re.search(r"^BENCH DONE", text, re.M):
        raise CheckError("; ".join(failures[:3]) or f"simulation ended before the bench did, see {log_path}")
    return text, failures


# SCAN SHIFT
def read_chain_list(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split() or [""]
        if fields[0] == "chain":
            k, flops, latches, parity = map(int, fields[1:5])
            chains[k] = {"length": flops, "latches": latches, "parity": parity, "flops": []}
        elif fields[0] == "flop":
            k, position, parity = map(int, fields[1:4])
            chains[k]["flops"].append((position, parity, fields[4]))
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"chain list {path} names chains {sorted(chains)}")
    for k, chain in chains.items():
        if [flop[0] for flop in chain["flops"]] != list(range(1, chain["length"] + 1)):
            raise CheckError(f"chain list {path} gives chain {k} out of order")
    return chains


# The chain is flushed with zeros, then sees isolated ones, a burst of alternating bits
# and a run of ones broken by one zero, then zeros until every mark has left scan_out.
# Marks stay sparse because every bit that differs from its neighbour toggles a flop in
# each shift cycle it spends in the chain, and the netlist is slow to simulate under
# heavy toggling.
def shift_pattern(k, flush):
    marks = []
    for gap in (0, 3, 7, 12, 20 + k, 31):
        marks += [0] * gap + [1]
    marks += [0] * 8 + [i % 2 for i in range(16)]
    marks += [0] * 8 + [1] * 12 + [0] + [1] * 11
    return [0] * flush + marks


def shift_patterns(longest):
    flush = longest + 8
    patterns = [shift_pattern(k, flush) for k in range(CHAINS)]
    cycles = max(len(pattern) for pattern in patterns) + longest + 64
    return cycles, flush, [pattern + [0] * (cycles - len(pattern)) for pattern in patterns]


def write_monitors(path, chains, cycles, flush, instances):
    total = sum(chain["length"] for chain in chains.values())
    lines = [f"localparam int SHIFT_CYCLES = {cycles};", f"localparam int WATCH_FROM = {flush};",
             f"localparam int FLOPS = {total};", "", "int arrival [FLOPS];", "",
             "initial foreach (arrival[index]) arrival[index] = -1;", ""]
    index = 0
    ranges = []
    for k in range(CHAINS):
        ranges.append((index, index + chains[k]["length"]))
        for position, parity, name in chains[k]["flops"]:
            if name.replace("\\", "") not in instances:
                raise CheckError(f"flop {name} of chain {k} is not in the netlist")
            lines.append(f"always @(dut.{verilog_name(name)}.QN) "
                         f"if (cycle >= WATCH_FROM && arrival[{index}] < 0) arrival[{index}] = cycle;")
            index += 1
    lines += ["", "task automatic report_arrivals(input int trace);"]
    for k, (first, end) in enumerate(ranges):
        lines.append(f'  $fwrite(trace, "arrival {k}");')
        lines.append(f'  for (int index = {first}; index < {end}; index++) $fwrite(trace, " %0d", arrival[index]);')
        lines.append('  $fwrite(trace, "\\n");')
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


# A distance is only taken where scan_out has shown every mark, so a chain that stays
# constant never matches.
def shift_distance(outputs, pattern):
    cycles = len(pattern)
    marked = cycles - pattern[::-1].index(1)
    plain = "".join(map(str, pattern))
    inverted = plain.translate(str.maketrans("01", "10"))
    matches = []
    for distance in range(1, cycles - marked + 2):
        seen = outputs[distance:cycles + 1]
        for parity, expected in ((0, plain), (1, inverted)):
            if seen == expected[:len(seen)]:
                matches.append((distance, parity))
    return matches


def judge_chain(chain, outputs, arrivals, pattern, flush):
    problems = []
    matches = shift_distance(outputs, pattern)
    length, parity = chain["length"], chain["parity"]
    distance = None
    if len(matches) == 1:
        distance, seen_parity = matches[0]
        if distance != length:
            problems.append(f"shifts through {distance} flops, the database chain has {length}")
        if seen_parity != parity:
            problems.append(f"{'inverts' if seen_parity else 'does not invert'}, "
                            f"the database chain {'does' if parity else 'does not'}")
    elif matches:
        problems.append(f"scan_out matches the pattern at {len(matches)} distances")
    else:
        first = next((cycle for cycle in range(length, len(pattern) + 1)
                      if outputs[cycle] != str(pattern[cycle - length] ^ parity)), None)
        seen = outputs[first] if first is not None else "?"
        problems.append(f"scan_out never follows the pattern; at the database length it first "
                        f"differs in cycle {first} with {seen}")

    # The first mark reaches the flop at position j on the rising edge inside cycle
    # mark + j - 1, whatever the flop's parity.
    if arrivals is None or len(arrivals) != length:
        problems.append("arrival times missing or of the wrong length")
    else:
        first_mark = flush + pattern[flush:].index(1)
        wrong = [(position, name, arrival) for (position, _, name), arrival in zip(chain["flops"], arrivals)
                 if arrival != first_mark + position - 1]
        if wrong:
            listed = ", ".join(f"{name} at position {position} took it in cycle {arrival}"
                               for position, name, arrival in wrong[:2])
            problems.append(f"{len(wrong)} flops took the first mark out of turn ({listed})")
    return distance, problems


def scan_shift(arguments):
    work = arguments.work
    chain_list = work / "chains.txt"
    if not arguments.db.exists():
        raise CheckError(f"database {arguments.db} does not exist")
    trace_path = work / "trace.txt"
    for stale in (chain_list, trace_path):
        stale.unlink(missing_ok=True)

    environment = dict(os.environ, CHECKED_DB=str(arguments.db.resolve()), CHAIN_LIST=str(chain_list.resolve()))
    threads = os.environ.get("NUM_CORES", "4")
    command = [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads", threads,
               str(ROOT / "scripts" / "scan_chain_list.tcl")]
    run(command, work / "chain_list.log", arguments.timeout, environment)
    chains = read_chain_list(chain_list)
    longest = max(chain["length"] for chain in chains.values())
    if longest == 0:
        raise CheckError("every chain is empty")

    cycles, flush, patterns = shift_patterns(longest)
    with open(work / "pattern.txt", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(patterns[k][cycle]) for k in reversed(range(CHAINS))) + "\n")
    instances = read_netlist(arguments.netlist)
    write_monitors(work / "scan_shift_monitors.svh", chains, cycles, flush, instances)

    build(work, "scan_shift_tb", [BENCH_DIR / "scan_shift_tb.sv"], arguments.netlist, arguments.timeout)
    text, failures = simulate(work, [f"+pattern={work / 'pattern.txt'}", f"+trace={trace_path}"], arguments.timeout)
    if failures:
        raise CheckError("; ".join(failures[:3]))

    outputs = {k: [] for k in range(CHAINS)}
    arrivals = {}
    for line in trace_path.read_text().splitlines():
        fields = line.split() or [""]
        if fields[0] == "out" and len(fields) == 3 and len(fields[2]) == CHAINS:
            for k in range(CHAINS):
                outputs[k].append(fields[2][CHAINS - 1 - k])
        elif fields[0] == "arrival" and len(fields) >= 2:
            arrivals[int(fields[1])] = [int(value) for value in fields[2:]]
        else:
            raise CheckError(f"unexpected line in {trace_path}: {line[:80]}")
    if any(len(values) != cycles + 1 for values in outputs.values()):
        raise CheckError(f"{trace_path} holds {len(outputs[0])} cycles, expected {cycles + 1}")

    lengths = []
    failed = []
    for k in range(CHAINS):
        chain = chains[k]
        distance, problems = judge_chain(chain, "".join(outputs[k]), arrivals.get(k), patterns[k], flush)
        inverting = "inverting" if chain["parity"] else "not inverting"
        shown = distance if distance is not None else "?"
        print(f"chain {k}: {shown} flops in the shift, {chain['length']} in the database, "
              f"{chain['latches']} lockup latches, {inverting}: {'ok' if not problems else '; '.join(problems)}")
        if problems:
            failed.append(f"chain {k} {problems[0]}")
        else:
            lengths.append(distance)
    if failed:
        raise CheckError(f"{len(failed)} of {CHAINS} chains: " + "; ".join(failed[:3]))
    return f"{CHAINS} chains, {min(lengths)}..{max(lengths)} flops, {cycles} shift cycles"


# FOUR-STATE RUN
def four_state(arguments):
    benches = [arguments.tb_dir / "demod_tb_pkg.sv", arguments.tb_dir / "ahb_master.sv", BENCH_DIR / "four_state_tb.sv"]
    build(arguments.work, "four_state_tb", benches, arguments.netlist, arguments.timeout)
    text, failures = simulate(arguments.work, arguments.plusarg, arguments.timeout)
    judged = re.findall(r"^JUDGED (.*)$", text, re.M)
    run_line = re.search(r"^RUN (.*)$", text, re.M)
    idle_line = re.search(r"^IDLE (.*)$", text, re.M)
    if len(judged) != 3 or not run_line or not idle_line:
        raise CheckError(f"simulation log has no summary, see {arguments.work / 'simulation.log'}")
    for line in judged:
        print(f"judged {line}")
    print(f"run: {run_line.group(1)}")
    print(f"idle: {idle_line.group(1)}")
    unknown = re.findall(r"^UNKNOWN (.*)$", text, re.M)
    if unknown:
        raise CheckError("unknown after reset: " + "; ".join(unknown[:4] + failures[:1]))
    if failures:
        raise CheckError("; ".join(failures[:3]))
    return "no judged output unknown after reset; " + run_line.group(1)


# CONTEXT LOOP
def write_macro_ports(path, instances):
    names = sorted(name for name, master in instances.items()
                   if master == CONTEXT_MACRO and name.startswith("u_context."))
    if len(names) != CONTEXT_MACROS:
        raise CheckError(f"{len(names)} {CONTEXT_MACRO} instances under u_context, expected {CONTEXT_MACROS}")
    lines = [f"localparam int MACROS = {len(names)};", "",
             "wire [MACROS-1:0]   read_enable;", "wire [6*MACROS-1:0] read_address;",
             "wire [MACROS-1:0]   write_enable;", "wire [6*MACROS-1:0] write_address;", ""]
    for m, name in enumerate(names):
        macro = f"dut.{verilog_name(name)}"
        bits = f"{6 * m + 5}:{6 * m}"
        lines += [f"assign read_enable[{m}] = {macro}.ren_in;", f"assign read_address[{bits}] = {macro}.raddr_in;",
                  f"assign write_enable[{m}] = {macro}.wen_in;", f"assign write_address[{bits}] = {macro}.waddr_in;"]
    lines += ["", "function automatic string macro_name(int m);", "  case (m)"]
    lines += [f'    {m}: return "{name}";' for m, name in enumerate(names)]
    lines += ['    default: return "?";', "  endcase", "endfunction"]
    path.write_text("\n".join(lines) + "\n")


def context_loop(arguments):
    instances = read_netlist(arguments.netlist)
    write_macro_ports(arguments.work / "context_loop_macros.svh", instances)
    benches = [arguments.tb_dir / "demod_tb_pkg.sv", arguments.tb_dir / "ahb_master.sv", BENCH_DIR / "context_loop_tb.sv"]
    build(arguments.work, "context_loop_tb", benches, arguments.netlist, arguments.timeout)
    plusargs = [f"+loop_bound={arguments.bound}"] + arguments.plusarg
    text, failures = simulate(arguments.work, plusargs, arguments.timeout)
    if failures:
        raise CheckError("; ".join(failures[:3]))
    loops = re.findall(r"^LOOP (\S+) reads (\d+) write-backs (\d+) other writes (\d+) shortest (-?\d+) "
                       r"longest (-?\d+)$", text, re.M)
    run_line = re.search(r"^RUN (.*)$", text, re.M)
    if len(loops) != CONTEXT_MACROS or not run_line:
        raise CheckError(f"simulation log has no summary, see {arguments.work / 'simulation.log'}")
    for name, reads, closed, others, shortest, longest in loops:
        print(f"{name}: {reads} reads, {closed} write-backs, {others} writes without a read, "
              f"read to write-back {shortest}..{longest} cycles")
    print(f"run: {run_line.group(1)}")
    longest = max(int(loop[5]) for loop in loops)
    if longest > arguments.bound:
        raise CheckError(f"context loop takes {longest} cycles, bound {arguments.bound}")
    samples = int(loops[0][1])
    return f"context loop at most {longest} cycles (bound {arguments.bound}) over {samples} accepted samples"


# MAIN
CHECKS = {"scan_shift": scan_shift, "four_state": four_state, "context_loop": context_loop}


def main():
    parser = argparse.ArgumentParser(description="Gate-level simulation checks of the demod netlist.")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--db", type=Path, help="database that the scan chains are read from")
    parser.add_argument("--work", type=Path, required=True, help="folder for generated files and logs")
    parser.add_argument("--tb-dir", type=Path, default=ROOT / "tb", help="testbench package and AHB master (a revision's patched copy)")
    parser.add_argument("--bound", type=int, default=LOOP_BOUND, help="longest context loop in cycles")
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the simulation, repeatable")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    arguments = parser.parse_args()

    start = time.time()
    try:
        if arguments.check == "scan_shift" and arguments.db is None:
            raise CheckError("--db is needed")
        arguments.work.mkdir(parents=True, exist_ok=True)
        summary = CHECKS[arguments.check](arguments)
    except CheckError as error:
        print(f"{arguments.check}: FAIL {error} ({time.time() - start:.0f} s)")
        sys.exit(1)
    except Exception as error:
        print(f"{arguments.check}: FAIL {type(error).__name__}: {error} ({time.time() - start:.0f} s)")
        sys.exit(1)
    print(f"{arguments.check}: PASS {summary} ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
