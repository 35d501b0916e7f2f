#!/usr/bin/env python3
"""Memory BIST from the ring with one fault planted in one SRAM at a time"""
import argparse
import concurrent.futures
import json
import pathlib
import re
import string
import subprocess
import time

from sim_common import ROOT, cell_library, fail, macro_models, verilator_build

LEVELS = ("link_checker", "holme_lbc")
TOP_HOP = 4

# Macros by level, with the failing-macro code that STATUS gives for each (Holme-LBC interface, Partition
# registers and Top registers)
PARTITION_MACROS = {
    "raw-beat bank 0": (0, "u_rx.u_buffer.g_bank[0].u_bank.u_macro", "fakeram7_64x256"),
    "raw-beat bank 1": (1, "u_rx.u_buffer.g_bank[1].u_bank.u_macro", "fakeram7_64x256"),
    "error log": (2, "u_log.u_sram.u_macro", "fakeram_256x128"),
}
TOP_MACROS = {
    "event history": (0, "u_history.u_history.u_macro", "fakeram_256x64"),
    "histogram bank 0": (1, "u_histograms.g_bank[0].u_bank.u_macro", "fakeram_256x64"),
    "histogram bank 1": (2, "u_histograms.g_bank[1].u_bank.u_macro", "fakeram_256x64"),
}

# Faulty cell of each macro type: a word and bit inside the array, the next word up as the coupling victim,
# and the word that the faulty decoder selects instead (one address bit apart)
CELLS = {
    "fakeram7_64x256": {"word": 45, "bit": 200, "neighbour": 46, "alias": 41},
    "fakeram_256x128": {"word": 195, "bit": 77, "neighbour": 196, "alias": 227},
    "fakeram_256x64": {"word": 90, "bit": 37, "neighbour": 91, "alias": 82},
}

# Runs of each view: (bench level, hop, macro, fault)
PLAN = [("link_checker", 0, None, None)]
PLAN += [("link_checker", 0, "raw-beat bank 0", kind) for kind in ("stuck-at-1", "transition", "coupling", "decoder")]
PLAN += [("link_checker", 0, "raw-beat bank 1", kind) for kind in ("stuck-at-0", "transition", "coupling", "decoder")]
PLAN += [("link_checker", 0, "error log", kind) for kind in ("stuck-at-1", "transition", "coupling", "decoder")]
PLAN += [("holme_lbc", None, None, None)]
PLAN += [("holme_lbc", TOP_HOP, "histogram bank 0", kind)
         for kind in ("stuck-at-0", "transition", "coupling", "decoder")]
PLAN += [("holme_lbc", TOP_HOP, "histogram bank 1", kind)
         for kind in ("stuck-at-1", "transition", "coupling", "decoder")]
PLAN += [("holme_lbc", TOP_HOP, "event history", kind) for kind in ("stuck-at-0", "transition", "coupling", "decoder")]
PLAN += [("holme_lbc", 1, "raw-beat bank 0", "transition"), ("holme_lbc", 2, "raw-beat bank 1", "stuck-at-1"),
         ("holme_lbc", 3, "error log", "coupling")]

# Random power-up state, as in the gate-level runs
START = ["+verilator+rand+reset+2", "+verilator+seed+1"]

WRAPPER = string.Template("""
// The macro's model with one planted fault. The array itself is the unchanged model; the fault acts at the pins,
// so that a read of the faulty word returns the faulty cell and a faulty decoder sends one address to another word.
module ${name} (
  output logic [${data_msb}:0] rd_out,
  input logic [${address_msb}:0] addr_in,
  input logic we_in,
  input logic [${data_msb}:0] wd_in,
  input logic clk,
  input logic ce_in
);

  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int TRANSITION = 2;
  localparam int COUPLING = 3;
  localparam int DECODER = 4;

  int fault = NONE;
  int word = 0;
  int bit_index = 0;
  int value = 0;
  int other = 0;
  int changed = 0;
  logic faulty_cell;
  logic aggressor;
  logic replace = 1'b0;
  logic replace_value = 1'b0;
  logic compare = 1'b0;
  logic [${address_msb}:0] array_address;
  logic [${data_msb}:0] array_read;
  logic [${data_msb}:0] reference_read;
  string macro;
  string path;
  string here;
  string kind;

  // Planted only in the instance that the plusargs name
  initial begin
    here = $$sformatf("%m");
    faulty_cell = 1'b0;
    aggressor = 1'b0;
    if ($$value$$plusargs("bist_fault_macro=%s", macro) && macro == "${name}"
        && $$value$$plusargs("bist_fault_path=%s", path) && here.len() > path.len()
        && here.substr(here.len() - path.len() - 1, here.len() - 1) == {".", path}) begin
      void'($$value$$plusargs("bist_fault=%s", kind));
      void'($$value$$plusargs("bist_fault_word=%d", word));
      void'($$value$$plusargs("bist_fault_bit=%d", bit_index));
      void'($$value$$plusargs("bist_fault_other=%d", other));
      case (kind)
        "stuck-at-0": fault = STUCK;
        "stuck-at-1": begin
          fault = STUCK;
          value = 1;
        end
        "transition": fault = TRANSITION;
        "coupling": fault = COUPLING;
        "decoder": fault = DECODER;
        default: fault = NONE;
      endcase
      if (fault == NONE || word >= ${depth} || other >= ${depth} || bit_index > ${data_msb})
        $$display("BIST FAULT unknown: %s, word %0d, bit %0d, other %0d in %s", kind, word, bit_index, other, here);
      else
        $$display("BIST FAULT %s in %s: word %0d bit %0d other %0d", kind, here, word, bit_index, other);
    end
  end

  assign array_address = (fault == DECODER && addr_in == ${address_bits}'(word)) ? ${address_bits}'(other) : addr_in;

  ${name}_fault_free u_array (
    .rd_out(array_read),
    .addr_in(array_address),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  ${name}_fault_free u_reference (
    .rd_out(reference_read),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  // Faulty cell on writes
  // The transition fault keeps the cell from rising. In the coupling fault the cell is the victim in word other,
  // and a rise of the aggressor bit in word sets it.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      if (fault == TRANSITION && addr_in == ${address_bits}'(word)) begin
        faulty_cell <= faulty_cell & wd_in[bit_index];
      end
      if (fault == COUPLING && addr_in == ${address_bits}'(word)) begin
        aggressor <= wd_in[bit_index];
        if (!aggressor && wd_in[bit_index]) begin
          faulty_cell <= 1'b1;
        end
      end
      if (fault == COUPLING && addr_in == ${address_bits}'(other)) begin
        faulty_cell <= wd_in[bit_index];
      end
    end
  end

  // Faulty cell on reads
  always_ff @(posedge clk) begin
    compare <= ce_in && !we_in && fault != NONE;
    if (ce_in && !we_in) begin
      replace <= ((fault == STUCK || fault == TRANSITION) && addr_in == ${address_bits}'(word))
                 || (fault == COUPLING && addr_in == ${address_bits}'(other));
      replace_value <= (fault == STUCK) ? value[0] : faulty_cell;
    end
  end

  always_comb begin
    rd_out = array_read;
    if (replace) begin
      rd_out[bit_index] = replace_value;
    end
  end

  // Reads that a fault-free array would have answered otherwise
  always @(negedge clk) begin
    if (compare && rd_out != reference_read) begin
      changed++;
    end
  end

  final begin
    if (fault != NONE) begin
      $$display("BIST FAULT reads changed %0d", changed);
    end
  end

endmodule
""")

MONITOR = """
// STATUS replies on the ring, with the hop of the request that they answer
module bist_ring_monitor (
  input logic ring_clk,
  input logic in_valid,
  input logic [15:0] in_data,
  input logic out_valid,
  input logic [15:0] out_data
);

  logic [15:0] request [3];
  logic [15:0] reply [3];
  logic [15:0] last_request = '0;
  int request_words = 0;
  int reply_words = 0;

  // Requests as the first node takes them, replies as the bench takes them
  always @(posedge ring_clk) begin
    if (in_valid === 1'b1) begin
      request[request_words] = in_data;
      request_words++;
      if (request_words == 3) begin
        last_request = request[0];
        request_words = 0;
      end
    end else begin
      request_words = 0;
    end
  end

  always @(negedge ring_clk) begin
    if (out_valid === 1'b1) begin
      reply[reply_words] = out_data;
      reply_words++;
      if (reply_words == 3) begin
        if (last_request[15:14] == 2'b01 && last_request[10:0] == 11'h004 && reply[0] == 16'h0004) begin
          $display("BIST RING STATUS hop %0d %h", last_request[13:11], {reply[1], reply[2]});
        end
        reply_words = 0;
      end
    end else begin
      reply_words = 0;
    end
  end

endmodule

bind link_checker_tb bist_ring_monitor u_bist_ring_monitor (
  .ring_clk(ring_clk),
  .in_valid(ring_in_valid),
  .in_data(ring_in_data),
  .out_valid(ring_out_valid),
  .out_data(ring_out_data)
);

bind holme_lbc_tb bist_ring_monitor u_bist_ring_monitor (
  .ring_clk(ring_clk),
  .in_valid(ring_in_valid),
  .in_data(ring_in_data),
  .out_valid(ring_out_valid),
  .out_data(ring_out_data)
);
"""


def faulty_models(rtl_dir, folder):
    """A copy of each SRAM model, renamed, under a wrapper of the model's own name that plants the fault."""
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for source in macro_models(rtl_dir):
        text = source.read_text()
        name = re.search(r"^module (\w+)", text, flags=re.M)
        data = re.search(r"output logic \[(\d+):0\] rd_out\b", text)
        address = re.search(r"input logic \[(\d+):0\] addr_in\b", text)
        depth = re.search(r"\bmemory \[(\d+)\];", text)
        if not (name and data and address and depth):
            fail(f"{source}: expected a module with rd_out, addr_in and a memory array")
        name = name[1]
        address_bits = int(address[1]) + 1
        if int(depth[1]) != 1 << address_bits:
            fail(f"{source}: {depth[1]} words for {address_bits} address bits")
        if name not in CELLS:
            fail(f"{source}: no faulty cell is chosen for {name}")
        renamed, count = re.subn(rf"^module {name}\b", f"module {name}_fault_free", text, flags=re.M)
        if count != 1:
            fail(f"{source}: expected one module {name}")
        cell = CELLS[name]
        for key in ("word", "neighbour", "alias"):
            if cell[key] >= int(depth[1]):
                fail(f"{name}: the {key} word {cell[key]} is outside the array")
        if cell["bit"] > int(data[1]):
            fail(f"{name}: bit {cell['bit']} is outside the word")
        wrapper = WRAPPER.substitute(name=name, data_msb=data[1], address_msb=address[1], address_bits=address_bits,
                                     depth=depth[1])
        path = folder / source.name
        origin = source.relative_to(ROOT) if source.is_relative_to(ROOT) else source
        path.write_text(f"// Written by scripts/bist_fault_sim.py from {origin}\n" + renamed + wrapper)
        paths.append(path)
    monitor = folder / "bist_ring_monitor.sv"
    monitor.write_text("// Written by scripts/bist_fault_sim.py\n" + MONITOR)
    return paths, monitor


def build(level, view, args, models, monitor, work):
    design = json.loads((ROOT / f"designs/{level}.json").read_text())
    rtl_dir = pathlib.Path(args.rtl_dir).resolve()
    packages = [rtl_dir / pathlib.Path(name).name for name in design["files"] if name.endswith("_pkg.sv")]
    if view == "rtl":
        sources = [rtl_dir / pathlib.Path(name).name for name in design["files"]]
        if args.controller:
            sources = [pathlib.Path(args.controller).resolve() if path.name == "mbist_controller.sv" else path
                       for path in sources]
    else:
        netlists = [pathlib.Path(args.partition_netlist).resolve()]
        if level == "holme_lbc":
            netlists.insert(0, pathlib.Path(args.top_netlist).resolve())
        sources = packages + netlists
    sources += models
    for path in sources:
        if not path.is_file():
            fail(f"{path} does not exist")
    folder = work / f"{level}_{view}"
    folder.mkdir(parents=True, exist_ok=True)
    if view == "netlist":
        sources.append(cell_library(netlists, folder, "verilator"))
    sources += [ROOT / name for name in design["bench"]["files"]] + [monitor]
    started = time.monotonic()
    binary = verilator_build(sources, design["bench"]["top"], folder, args.threads, args.build_timeout,
                             ["--x-initial", "unique", "--x-assign", "unique"])
    print(f"{level} {view}: built in {time.monotonic() - started:.0f} s", flush=True)
    return binary, design


def fault_plusargs(level, hop, macro, kind):
    if macro is None:
        return []
    partition = level == "link_checker" or hop != TOP_HOP
    code, path, macro_type = (PARTITION_MACROS if partition else TOP_MACROS)[macro]
    if level == "holme_lbc" and partition:
        path = f"u_link{hop}.{path}"
    cell = CELLS[macro_type]
    other = {"coupling": cell["neighbour"], "decoder": cell["alias"]}.get(kind, 0)
    return [f"+bist_fault={kind}", f"+bist_fault_macro={macro_type}", f"+bist_fault_path=dut.{path}",
            f"+bist_fault_word={cell['word']}", f"+bist_fault_bit={cell['bit']}", f"+bist_fault_other={other}"]


def judge(level, hop, macro, kind, lines, returncode):
    """Problems of one run, and the verdict of each hop as the ring reported it."""
    problems = []
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    if returncode:
        problems.append(f"exit {returncode}")
    for line in own:
        if line.startswith(("%Error", "%Fatal")) or "Assertion failed" in line or "watchdog" in line:
            problems.append(line)
    bench = [line for line in own if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if not bench:
        problems.append("the bench ended without its verdict")

    # Planted fault
    planted = [line for line in own if line.startswith("BIST FAULT ") and " in " in line]
    changed = [int(match[1]) for line in own if (match := re.fullmatch(r"BIST FAULT reads changed (\d+)", line))]
    if macro is None:
        if planted:
            problems.append(f"a fault in the fault-free run: {planted[0]}")
    else:
        path = [argument.split("=", 1)[1] for argument in fault_plusargs(level, hop, macro, kind)
                if argument.startswith("+bist_fault_path=")][0]
        if len(planted) != 1 or not planted[0].startswith(f"BIST FAULT {kind} in ") or \
                not re.search(rf"\.{re.escape(path)}:", planted[0]):
            problems.append(f"expected the {kind} fault planted once in {path}, found: {planted or 'none'}")
        if len(changed) != 1:
            problems.append("no count of changed reads from the faulty model")

    # STATUS of each controller after its march: done and not busy
    hops = [0] if level == "link_checker" else list(range(TOP_HOP + 1))
    statuses = {}
    for line in own:
        if match := re.fullmatch(r"BIST RING STATUS hop (\d+) ([0-9a-f]{8})", line):
            statuses.setdefault(int(match[1]), []).append(int(match[2], 16))
        elif line.startswith("BIST RING"):
            problems.append(f"unparsed monitor line: {line}")
    verdicts = {}
    for node in hops:
        finished = [status for status in statuses.get(node, []) if status & 0x8 and not status & 0x4]
        width = 0x3 if node == TOP_HOP else 0x7
        results = sorted({("fail", (status >> 5) & width) if status & 0x10 else ("pass", None) for status in finished})
        if not results:
            problems.append(f"hop {node}: no STATUS read on the ring shows a finished march")
            verdicts[node] = "none"
        elif len(results) > 1:
            problems.append(f"hop {node}: finished marches disagree: {results}")
            verdicts[node] = "mixed"
        else:
            verdicts[node] = "pass" if results[0][0] == "pass" else f"fail {results[0][1]}"

    # Expected: the faulty macro's code on its own hop, a pass everywhere else
    for node in hops:
        if node not in verdicts or verdicts[node] in ("none", "mixed"):
            continue
        if macro is not None and node == hop:
            code = (TOP_MACROS if node == TOP_HOP else PARTITION_MACROS)[macro][0]
            if verdicts[node] == "pass":
                problems.append(f"hop {node}: BIST passed on the ring with a {kind} fault in {macro}")
            elif verdicts[node] != f"fail {code}":
                problems.append(f"hop {node}: BIST reports failing macro {verdicts[node].split()[1]} for a fault in "
                                f"{macro}, whose code is {code}")
        elif verdicts[node] != "pass":
            problems.append(f"hop {node}: BIST reports {verdicts[node]} without a fault in its macros")
    return problems, verdicts, bench[-1] if bench else "none", changed[0] if len(changed) == 1 else None


def run_one(binary, design, level, view, hop, macro, kind, folder, timeout):
    name = f"{level}.{view}." + ("fault_free" if macro is None else
                                 f"{('u_link%d.' % hop) if level == 'holme_lbc' and hop != TOP_HOP else ''}"
                                 f"{macro.replace(' ', '_')}.{kind}")
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
    command = (["prlimit", "--stack=1000000000", "--core=0", str(binary), "+test=bist", period] + START
               + fault_plusargs(level, hop, macro, kind))
    log = folder / f"{name}.log"
    (folder / f"{name}.log.cmd").write_text(f"cd {ROOT} && {' '.join(command)}\n")
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        log.write_text(output)
        return name, [f"did not finish within {timeout} s"], {}, "none", None, time.monotonic() - started
    log.write_text(result.stdout + result.stderr)
    problems, verdicts, bench, changed = judge(level, hop, macro, kind, (result.stdout + result.stderr).splitlines(),
                                               result.returncode)
    return name, problems, verdicts, bench, changed, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", nargs="+", default=["rtl", "netlist"], choices=["rtl", "netlist"])
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS, help="benches to run")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--controller", help="a copy of mbist_controller.sv for the RTL builds")
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--work", default=str(ROOT / "build/bistfaults/check"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    args = parser.parse_args()

    if "netlist" in args.views:
        if not args.partition_netlist or ("holme_lbc" in args.levels and not args.top_netlist):
            fail("netlist runs need --partition-netlist, and --top-netlist for the top bench")
        if args.controller:
            fail("a controller copy applies to the RTL only; run it with --views rtl")
        for path, module in ((args.partition_netlist, "link_checker"), (args.top_netlist, "holme_lbc")):
            if path is None:
                continue
            if not pathlib.Path(path).is_file():
                fail(f"netlist {path} does not exist")
            if not re.search(rf"^module {module}\b", pathlib.Path(path).read_text(), flags=re.M):
                fail(f"{path} holds no module {module}")
    if args.controller and not pathlib.Path(args.controller).is_file():
        fail(f"{args.controller} does not exist")

    work = pathlib.Path(args.work).resolve()
    models, monitor = faulty_models(pathlib.Path(args.rtl_dir).resolve(), work / "models")
    print(f"faulty models in {work / 'models'}", flush=True)
    if args.controller:
        print(f"controller {pathlib.Path(args.controller).resolve()}", flush=True)
    for view in args.views:
        if view == "netlist":
            print(f"partition netlist {pathlib.Path(args.partition_netlist).resolve()}", flush=True)
            if "holme_lbc" in args.levels:
                print(f"top netlist {pathlib.Path(args.top_netlist).resolve()}", flush=True)

    failures = []
    runs = 0
    for view in args.views:
        for level in args.levels:
            binary, design = build(level, view, args, models, monitor, work)
            folder = work / f"{level}_{view}" / "runs"
            folder.mkdir(exist_ok=True)
            plan = [entry for entry in PLAN if entry[0] == level]
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
                jobs = [pool.submit(run_one, binary, design, level, view, hop, macro, kind, folder, args.timeout)
                        for _, hop, macro, kind in plan]
                for job in jobs:
                    name, problems, verdicts, bench, changed, seconds = job.result()
                    runs += 1
                    ring = ", ".join(f"hop {node} {verdict}" for node, verdict in sorted(verdicts.items()))
                    reads = "" if changed is None else f", {changed} reads changed"
                    print(f"{'FAIL' if problems else 'PASS'}  {name:58s} {seconds:6.1f} s  ring: {ring or 'none'}; "
                          f"{bench}{reads}", flush=True)
                    for problem in problems[:8]:
                        print(f"      {problem}", flush=True)
                    if problems:
                        failures.append(name)

    if failures:
        fail(f"{len(failures)} of {runs} runs: {', '.join(failures)}")
    print(f"BIST FAULTS PASS {runs} runs, every planted fault failed on the ring for its own macro")


if __name__ == "__main__":
    main()
