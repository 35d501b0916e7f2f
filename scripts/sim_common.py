"""Common parts of the project's checks: port lists, kit cell models and tool runs"""
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms/asap7/verilog/stdcell"


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


# Ports by level, as (name, direction, width)
def level_ports(level):
    links = {"link_checker": 1, "holme_lbc": 4}.get(level)
    if links is None:
        fail(f"unknown level {level}")
    chains = 9 if links == 1 else 39
    ports = [
        ("clk", "input", 1), ("ring_clk", "input", 1), ("rst_n", "input", 1), ("ring_rst_n", "input", 1),
        ("test_mode", "input", 1), ("scan_en", "input", 1),
        ("scan_in", "input", chains), ("scan_out", "output", chains),
        ("rx_data", "input", 256 * links), ("rx_valid", "input", links), ("rx_start", "input", links),
        ("tx_data", "output", 256 * links), ("tx_valid", "output", links), ("tx_start", "output", links),
        ("tx_ready", "input", links),
        ("cor_data", "output", 256 * links), ("cor_flags", "output", 32 * links),
        ("cor_valid", "output", links), ("cor_start", "output", links),
    ]
    if links == 1:
        ports += [("log_data", "output", 64), ("log_valid", "output", 1), ("log_ready", "input", 1)]
    ports += [("ring_in_data", "input", 16), ("ring_in_valid", "input", 1),
              ("ring_out_data", "output", 16), ("ring_out_valid", "output", 1)]
    return ports


def declarations(ports):
    lines = []
    for name, direction, width in ports:
        kind = "reg" if direction == "input" else "wire"
        vector = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"  {kind}{vector} {name};")
    return "\n".join(lines)


def instance(module, ports):
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    return f"  {module} dut (\n{connections}\n  );"


def rtl_files(rtl_dir):
    """Packages first, then every module, then the SRAM models."""
    rtl_dir = pathlib.Path(rtl_dir)
    sources = sorted(rtl_dir.glob("*.sv"))
    if not sources:
        fail(f"no RTL in {rtl_dir}")
    packages = [path for path in sources if path.name == "holme_pkg.sv"]
    packages += [path for path in sources if path.name.endswith("_pkg.sv") and path not in packages]
    return packages + [path for path in sources if path not in packages] + macro_models(rtl_dir)


def macro_models(rtl_dir):
    models = sorted((pathlib.Path(rtl_dir) / "macros").glob("*.sv"))
    if not models:
        fail(f"no SRAM models in {rtl_dir}/macros")
    return models


def cell_library(netlists, folder, simulator="icarus"):
    """One copy of the kit's RVT models for each flavour that the netlists use.

    The kit has models for RVT only, so the LVT and SLVT copies are the same
    models renamed. For Icarus, register outputs get 10 ps of delay, because
    with zero-delay cells a register on a deeper branch of the clock tree sees
    its data change in the same time step as its clock edge, and the result
    depends on the order of events. For Verilator, the kit's state tables are
    replaced (see verilator_cells).
    """
    if simulator not in ("icarus", "verilator"):
        fail(f"no cell library for simulator {simulator}")
    used = set()
    for path in netlists:
        used |= set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", pathlib.Path(path).read_text()))
    if not used:
        fail(f"no ASAP7 cell in {', '.join(map(str, netlists))}")
    models = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = sorted(STDCELL.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            fail(f"expected one {group} model file in {STDCELL}, found {len(found)}")
        text = found[0].read_text()
        if group == "SEQ" and simulator == "icarus":
            text, count = re.subn(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
            if count < 20:
                fail(f"register outputs not found in {found[0]}")
        if simulator == "verilator":
            text = verilator_cells(text, found[0])
        models.append(text)
    empty = STDCELL / "empty.v"
    if not empty.exists():
        fail(f"{empty} is missing")
    models.append(empty.read_text())
    body = "\n".join(models)
    path = pathlib.Path(folder) / "asap7_cells.v"
    cells = "\n".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body) for flavour in sorted(used))
    path.write_text(cells + (STATE_MODULES if simulator == "verilator" else ""))
    return path


# Verilator runs a sequential state table as blocking code, so a register on a
# later branch of the clock tree takes the new value of a register before it
# in the same edge. These modules stand in for the kit's tables with
# nonblocking assignments and give the tables' results for 0 and 1.
STATE_MODULES = """
module altos_dff (output reg q, input v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_err (output q, input clk, d);
  assign q = 1'b0;
endmodule

module altos_dff_sr_0 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule

module altos_dff_sr_err (output q, input clk, d, s, r);
  assign q = 1'b0;
endmodule

module altos_latch (output reg q, input v, clk, d);
  always_latch if (clk) q = d;
endmodule
"""


def verilator_cells(text, source):
    """A kit model file with its state tables taken out and their instances named."""
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    used = set(re.findall(r"^\s*(altos_\w+)\s*\(", text, flags=re.M))
    unknown = used - set(re.findall(r"module (altos_\w+)", STATE_MODULES))
    if unknown:
        fail(f"{source} uses state tables without a Verilator model: {', '.join(sorted(unknown))}")
    count = iter(range(1, 1 << 20))
    return re.sub(r"^(\s*)(altos_\w+)\s*\(", lambda match: f"{match[1]}{match[2]} state{next(count)} (", text,
                  flags=re.M)


# Harmless Icarus notices
# The kit's edge-dependent ifnone paths belong to specify blocks, which these
# runs don't use, and a constant select in an always_* block only widens the
# block's sensitivity.
HARMLESS = re.compile(r"asap7_cells\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\."
                      r"|: sorry: constant selects in always_\* processes are not fully supported")


def compile_and_run(sources, top, folder, timeout):
    """Compile with iverilog and run with vvp; returns the run's output lines."""
    folder = pathlib.Path(folder)
    image = folder / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image)] + [str(path) for path in sources]
    result = run(command, timeout, "iverilog")
    notices = [line for line in result.stderr.splitlines() if line.strip() and not HARMLESS.search(line)]
    problems = [line for line in notices if re.search(r"\b(error|sorry)\b", line, re.I)]
    if result.returncode or problems:
        print("\n".join(notices))
        fail(f"iverilog could not compile {top} (exit {result.returncode}); the lines above name the file and construct")
    for line in notices:
        print(f"iverilog: {line}")
    result = run(["vvp", "-n", str(image)], timeout, "vvp")
    if result.returncode:
        print(result.stdout[-4000:], result.stderr[-4000:])
        fail(f"vvp ended with exit {result.returncode}")
    if result.stderr.strip():
        print(result.stderr[-4000:])
        fail("vvp wrote to standard error")
    return result.stdout.splitlines()


# Lint warnings stop nothing; the kit's timing checks are left out
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN"]


def verilator_build(sources, top, folder, threads, timeout, options=()):
    """Build a Verilator binary of top in folder/obj; returns its path."""
    folder = pathlib.Path(folder)
    command = VERILATOR + list(options) + ["-j", str(threads), "--Mdir", str(folder / "obj"), "-o", top,
                                           "--top-module", top] + [str(path) for path in sources]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    result = run(command, timeout, "verilator")
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(result.stderr[-4000:])
        fail(f"verilator could not build {top} (exit {result.returncode}), see {folder / 'build.log'}")
    binary = folder / "obj" / top
    if not binary.is_file():
        fail(f"verilator ended without {binary}")
    return binary


def run(command, timeout, name):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{name} is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"{name} did not finish within {timeout} s")
