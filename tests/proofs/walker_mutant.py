#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parents[2]
package = root / "rtl" / "ula_pkg.sv"
memories = [root / "rtl" / "ula_sram_64x256.sv", root / "rtl" / "ula_sram_256x64.sv"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def mutant(text):
    # parse_state[0] read as 0 where parse_take tests for PARSE_DEAD
    match = re.search(r"assign\s+parse_take\s*=[^;]*;", text)
    if not match:
        fail("no assignment of parse_take in the walker")
    statement = match.group(0)
    target = "(parse_state != PARSE_DEAD)"
    if statement.count(target) != 1:
        fail(f"'{target}' is not in the assignment of parse_take exactly once")
    changed = statement.replace(target, "({parse_state[2:1], 1'b0} != PARSE_DEAD)")
    return text[:match.start()] + changed + text[match.end():]


def renamed(text, name):
    result, count = re.subn(r"^(\s*)module\s+ula_walker\b", rf"\1module {name}", text, flags=re.M)
    if count != 1:
        fail("the walker file does not declare module ula_walker exactly once")
    return result


def parse_codes(text):
    match = re.search(r"typedef\s+enum\s+logic\s*\[\d+:0\]\s*\{([^}]*)\}\s*parse_state_t\s*;", text)
    if not match:
        fail("no parse_state_t in the walker")
    codes = re.findall(r"=\s*\d+'d(\d+)", match.group(1))
    if len(codes) != len(match.group(1).split(",")):
        fail("parse_state_t has a state without a stated code")
    return [int(code) for code in codes]


def port_list(path):
    ports = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("input", "output"):
            ports.append(tuple(fields))
    return ports


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(
        description="Proves the walker sequentially equivalent to its parse_take mutant or another walker")
    parser.add_argument("walker", type=Path, help="the walker (module ula_walker)")
    parser.add_argument("--other", type=Path,
                        help="the walker to compare; by default the mutant made from WALKER")
    parser.add_argument("--work", type=Path, default=root / "build" / "proofs" / "walker")
    parser.add_argument("--depth", type=int, default=8, help="induction length and depth of the base case")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the solver")
    args = parser.parse_args()

    walker = args.walker.read_text()
    other = args.other.read_text() if args.other else mutant(walker)
    if other == walker:
        fail("the two walkers are the same text")
    codes = parse_codes(walker)

    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (work / "gold.sv").write_text(renamed(walker, "walker_gold"))
    (work / "gate.sv").write_text(renamed(other, "walker_gate"))

    # memory wrappers become ports: both copies read the same data and their pins are compared;
    # registers become ports too, so that both copies run from one register state. The skid has
    # three words, so its read at index 3 has no driver: both copies read 0 there.
    script = f"""
read_verilog -sv -lib {' '.join(str(path) for path in memories)}
read_slang --top walker_gold --ignore-assertions {package} gold.sv
read_slang --top walker_gate --ignore-assertions {package} gate.sv
setattr -mod -unset top *
hierarchy -check
proc
opt_clean
memory -nomap -nordff
memory_map
opt_clean
setundef -undriven -zero walker_gold walker_gate
select -write walker_outputs.txt walker_gold/o:*
expose -evert t:ula_sram_*
expose -evert-dff walker_gold/t:$dff walker_gate/t:$dff
opt_clean
select -assert-none t:$*ff* t:$*latch* t:$mem*
miter -equiv -flatten -make_outputs -make_outcmp walker_gold walker_gate miter
opt
tee -q -o miter_ports.txt portlist miter
write_rtlil miter.il
"""
    (work / "miter.ys").write_text(script)
    started = time.time()
    build = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work,
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        fail(f"no miter, see {work / 'miter.log'}")

    ports = port_list(work / "miter_ports.txt")
    widths = {name: width for direction, width, name in ports}
    outputs = {line.split("/", 1)[1] for line in (work / "walker_outputs.txt").read_text().split()}
    state = [name[3:-2] for direction, width, name in ports if direction == "input" and name.endswith(".q")]
    inputs = [(width, name) for direction, width, name in ports
              if direction == "input" and not name.endswith(".q")]
    for register in state:
        if widths.get(f"gold_{register}.d") != widths[f"in_{register}.q"]:
            fail(f"register {register} has no next state of its width")
    if "parse_state" not in state:
        fail("no register parse_state")

    # compared: next states, walker outputs and memory pins
    groups = {"next_same": [], "outputs_same": [], "pins_same": []}
    for direction, width, name in ports:
        if direction != "output" or not name.startswith("cmp_"):
            continue
        signal = name[4:]
        if signal in outputs:
            groups["outputs_same"].append(name)
        elif signal.endswith((".d", ".c")) and signal[:-2] in state:
            groups["next_same"].append(name)
        elif signal.startswith(("u_context.", "u_descriptors.")):
            groups["pins_same"].append(name)
        else:
            fail(f"{signal} is compared but is neither an output, a register nor a memory pin")
    if len(groups["outputs_same"]) != len(outputs):
        fail("a walker output is not compared")

    lines = ["module walker_proof ("]
    lines += [f"  input {width} {escaped(name)}," for width, name in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    lines.append("")
    for register in state:
        lines.append(f"  reg {widths[f'in_{register}.q']} {escaped(register)};")
        lines.append(f"  wire {widths[f'in_{register}.q']} {escaped(register + '.next')};")
    for group, members in groups.items():
        lines.append(f"  wire [{len(members) - 1}:0] {group};")
    lines += ["", "  miter check ("]
    connections = [f"    .{escaped(name)}({escaped(name)})" for width, name in inputs]
    for register in state:
        connections.append(f"    .{escaped(f'in_{register}.q')}({escaped(register)})")
        connections.append(f"    .{escaped(f'gold_{register}.d')}({escaped(register + '.next')})")
    for group, members in groups.items():
        connections += [f"    .{escaped(name)}({group}[{index}])" for index, name in enumerate(members)]
    lines.append(",\n".join(connections))
    lines += ["  );", "", "  always @(posedge in_clk) begin"]
    lines += [f"    {escaped(register)} <= {escaped(register + '.next')};" for register in state]
    lines += ["  end", ""]
    # one register state from any start, reset in the first cycle; parse_state holds a code of its
    # type from then on, which keeps the induction out of the unused codes where the mutant differs
    codes_held = " || ".join(f"parse_state == {code}" for code in codes)
    lines += [
        "  always @* begin",
        "    if ($initstate) assume (in_reset);",
        f"    if (!$initstate) parse_states: assert ({codes_held});",
        "    next_state: assert (&next_same);",
        "    outputs: assert (&outputs_same);",
        "    memory_pins: assert (&pins_same);",
        "  end",
        "",
        "endmodule",
    ]
    (work / "walker_proof.sv").write_text("\n".join(lines) + "\n")

    (work / "walker.sby").write_text(f"""[options]
mode prove
depth {args.depth}
timeout {args.timeout}

[engines]
smtbmc yices

[script]
read_rtlil miter.il
read_verilog -formal walker_proof.sv
prep -top walker_proof

[files]
miter.il
walker_proof.sv
""")
    run = subprocess.run(["sby", "-f", "walker.sby"], cwd=work, stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    (work / "sby.log").write_text(run.stdout)
    status_file = work / "walker" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    seconds = time.time() - started
    print(f"{len(state)} registers, {len(groups['outputs_same'])} outputs and "
          f"{len(groups['pins_same'])} memory pins compared")
    for line in run.stdout.splitlines():
        if "summary:" in line and ("failed" in line or "trace" in line or "proof" in line):
            print(line.split("summary:", 1)[1].strip())
    if run.returncode != 0 or status != "PASS":
        fail(f"sby ended {status} after {seconds:.0f} s (k-induction, depth {args.depth}), "
             f"see {work / 'sby.log'}")
    print(f"PASS the walkers are equivalent (k-induction, depth {args.depth}, {seconds:.0f} s)")


main()
