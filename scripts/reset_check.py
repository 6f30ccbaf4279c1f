#!/usr/bin/env python3
# ============================================================================
# reset_check.py
# Four-state check of control outputs after reset
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_models  # noqa: E402

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Ports as (direction, width, name); TAP is the tap-phase bus width
TOP_PORTS = [
    ("input", 1, "core_clk"), ("input", 1, "core_rst_n"),
    ("input", 24, "s_axis_iq_tdata"), ("input", 1, "s_axis_iq_tvalid"), ("input", 1, "chirp_trig"),
] + [("output", 28, f"m_axis_rx{index}_tdata") for index in range(8)] + [
    ("output", 1, f"m_axis_rx{index}_tvalid") for index in range(8)] + [
    ("input", 1, "apb_pclk"), ("input", 1, "apb_presetn"), ("input", 16, "apb_paddr"),
    ("input", 1, "apb_psel"), ("input", 1, "apb_penable"), ("input", 1, "apb_pwrite"),
    ("input", 32, "apb_pwdata"), ("output", 32, "apb_prdata"), ("output", 1, "apb_pready"),
    ("output", 1, "apb_pslverr"),
    ("input", 9, "scan_in"), ("output", 9, "scan_out"), ("input", 1, "scan_en"), ("input", 1, "test_mode"),
]

SCENE_PORTS = [
    ("input", 1, "core_clk"), ("input", 1, "rst_n"),
    ("input", 24, "s_axis_iq_tdata"), ("input", 1, "s_axis_iq_tvalid"), ("input", 1, "chirp_trig"),
    ("output", "TAP", "tap_phase"), ("output", 1, "tap_valid"), ("output", 1, "scene_commit"),
    ("output", 1, "rec_valid"), ("output", 4, "rec_index"), ("output", 10, "rec_amplitude"),
    ("output", 12, "rec_az_sine"), ("output", 12, "rec_el_sine"),
    ("input", 1, "cfg_req"), ("input", 1, "cfg_write"), ("input", 13, "cfg_addr"), ("input", 32, "cfg_wdata"),
    ("output", 1, "cfg_ack"), ("output", 1, "cfg_error"), ("output", 32, "cfg_rdata"),
    ("input", 1, "scan_en"), ("input", 8, "scan_in"), ("output", 8, "scan_out"),
]

CHANNEL_PORTS = [
    ("input", 1, "core_clk"), ("input", 1, "rst_n"),
    ("input", "TAP", "tap_phase"), ("input", 1, "tap_valid"), ("input", 1, "scene_commit"),
    ("input", 1, "rec_valid"), ("input", 4, "rec_index"), ("input", 10, "rec_amplitude"),
    ("input", 12, "rec_az_sine"), ("input", 12, "rec_el_sine"),
    ("input", 1, "cfg_req"), ("input", 1, "cfg_write"), ("input", 12, "cfg_addr"), ("input", 32, "cfg_wdata"),
    ("output", 1, "cfg_ack"), ("output", 1, "cfg_error"), ("output", 32, "cfg_rdata"),
    ("output", 28, "rx0_tdata"), ("output", 28, "rx1_tdata"), ("output", 1, "rx0_tvalid"), ("output", 1, "rx1_tvalid"),
    ("input", 1, "scan_en"), ("input", 8, "scan_in"), ("output", 8, "scan_out"),
]

# The partitions' control outputs, seen in place at the top
PARTITION_CONTROLS = [f"dut.u_scene.{name}" for name in ("tap_valid", "scene_commit", "rec_valid", "cfg_ack",
                                                          "cfg_error")] + [
    f"dut.u_channel{index}.{name}" for index in range(4) for name in ("rx0_tvalid", "rx1_tvalid", "cfg_ack", "cfg_error")]

# Clock periods in ps; resets as (clock, cycles held); control outputs by sampling clock
LEVELS = {
    "rte_core": {
        "ports": TOP_PORTS,
        "clocks": {"core_clk": 941, "apb_pclk": 10000},
        "resets": {"core_rst_n": ("core_clk", 32), "apb_presetn": ("apb_pclk", 4)},
        "controls": {"core_clk": [f"m_axis_rx{index}_tvalid" for index in range(8)] + PARTITION_CONTROLS,
                     "apb_pclk": ["apb_pready", "apb_pslverr"]},
    },
    "rte_scene": {
        "ports": SCENE_PORTS,
        "clocks": {"core_clk": 941},
        "resets": {"rst_n": ("core_clk", 32)},
        "controls": {"core_clk": ["tap_valid", "scene_commit", "rec_valid", "cfg_ack", "cfg_error"]},
    },
    "rte_channel": {
        "ports": CHANNEL_PORTS,
        "clocks": {"core_clk": 941},
        "resets": {"rst_n": ("core_clk", 32)},
        "controls": {"core_clk": ["rx0_tvalid", "rx1_tvalid", "cfg_ack", "cfg_error"]},
    },
}

# ----------------------------------------------------------------------------
# Traffic after reset
# ----------------------------------------------------------------------------

# APB: identification, scene registers, one enabled record, a swap, channel 2
# registers and pattern table, and an unmapped address that must end with
# PSLVERR. Triggers after 2,048 samples start a scene switch.
TOP_TRAFFIC = """
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    if (apb_pready !== 1'b1) begin
      $display("HANG apb_pready not seen for address %h", address);
    end
    #1;
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  // Input samples with gaps and two triggers
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      s_axis_iq_tdata  <= $random;
      s_axis_iq_tvalid <= ($random & 3) != 0;
      chirp_trig       <= (core_cycles == 150) || (core_cycles == 2300) || (core_cycles == 2700);
    end
  end

  initial begin
    wait (apb_presetn && core_rst_n);
    repeat (12) @(posedge apb_pclk);
    apb_access(0, 16'h0000, 0);
    apb_access(1, 16'h0004, 32'h1);
    apb_access(0, 16'h0010, 0);
    apb_access(1, 16'h1000, 32'h1234_5678);
    apb_access(1, 16'h1004, 32'h8000_0000);
    apb_access(0, 16'h1008, 0);
    apb_access(1, 16'h000c, 0);
    apb_access(1, 16'h0008, 32'h1);
    apb_access(1, 16'h6010, 32'h21);
    apb_access(0, 16'h6808, 0);
    apb_access(0, 16'h2000, 0);
    wait (core_cycles > 3000);
    done = 1;
  end
"""

# Configuration bus: scene registers, one enabled record, a swap and an
# unmapped offset. Triggers after 2,048 samples start a scene switch.
SCENE_TRAFFIC = """
  task automatic cfg_access(input logic write, input logic [12:0] address, input logic [31:0] data);
    int waited;
    @(negedge core_clk);
    cfg_req   = 1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_req = 0;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      $display("HANG cfg_ack not seen for address %h", address);
    end
  endtask

  always @(negedge core_clk) begin
    if (rst_n) begin
      s_axis_iq_tdata  <= $random;
      s_axis_iq_tvalid <= ($random & 3) != 0;
      chirp_trig       <= (core_cycles == 100) || (core_cycles == 2300) || (core_cycles == 2700);
    end
  end

  initial begin
    wait (rst_n);
    repeat (40) @(negedge core_clk);
    cfg_access(0, 13'h0010, 0);
    cfg_access(1, 13'h0004, 32'h1);
    cfg_access(1, 13'h1000, 32'h1234_5678);
    cfg_access(1, 13'h1004, 32'h8000_0000);
    cfg_access(0, 13'h1000, 0);
    cfg_access(1, 13'h000c, 0);
    cfg_access(1, 13'h0008, 32'h1);
    cfg_access(0, 13'h0100, 0);
    wait (core_cycles > 3000);
    done = 1;
  end
"""

# Tap bus, a scene's records and its commit, then registers, pattern table and an unmapped offset
CHANNEL_TRAFFIC = """
  task automatic cfg_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge core_clk);
    cfg_req   = 1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_req = 0;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      $display("HANG cfg_ack not seen for address %h", address);
    end
  endtask

  always @(negedge core_clk) begin
    if (rst_n) begin
      tap_phase     <= {$random, $random, $random};
      tap_valid     <= core_cycles > 36;
      rec_valid     <= core_cycles >= 60 && core_cycles < 60 + NUM_RECORDS;
      rec_index     <= core_cycles - 60;
      rec_amplitude <= 10'd300;
      rec_az_sine   <= 12'd100;
      scene_commit  <= core_cycles == 120;
    end
  end

  initial begin
    wait (rst_n);
    repeat (40) @(negedge core_clk);
    cfg_access(1, 12'h000, 32'h10);
    cfg_access(1, 12'h010, 32'h21);
    cfg_access(0, 12'h010, 0);
    cfg_access(1, 12'h800, 32'h1);
    cfg_access(0, 12'h808, 0);
    cfg_access(0, 12'h100, 0);
    repeat (300) @(negedge core_clk);
    done = 1;
  end
"""

TRAFFIC = {"rte_core": TOP_TRAFFIC, "rte_scene": SCENE_TRAFFIC, "rte_channel": CHANNEL_TRAFFIC}


class CheckError(Exception):
    pass


def scatterers(package):
    match = re.search(r"NUM_SCATTERERS\s*=\s*(\d+)", Path(package).read_text())
    if not match:
        raise CheckError(f"no NUM_SCATTERERS in {package}")
    return int(match.group(1))


def variable(signal):
    """Bench variable holding the first cycle at which a control output is 1."""
    return signal.replace(".", "_") + "_high"


def write_bench(path, level, tap_width, limit_ps):
    setup = LEVELS[level]
    lines = [sim_models.header("reset_check.py", f"four-state reset bench of {level}"),
             "`timescale 1ps/1ps", "", "module reset_check_bench;", ""]
    for direction, width, name in setup["ports"]:
        width = tap_width if width == "TAP" else width
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines += ["", "  logic done = 0;", "  int core_cycles = 0;", ""]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in setup["ports"])
    lines += [f"  {level} dut (", connections, "  );", ""]

    # Clocks
    for clock, period in setup["clocks"].items():
        high = period // 2
        lines += [f"  initial begin", f"    {clock} = 0;", "    forever begin",
                  f"      #{period - high} {clock} = 1;", f"      #{high} {clock} = 0;", "    end", "  end", ""]
    lines += ["  always @(posedge core_clk) begin", "    core_cycles <= core_cycles + 1;", "  end", ""]

    # Inputs known from the start, resets asserted
    lines += ["  initial begin"]
    for direction, width, name in setup["ports"]:
        if direction == "input" and name not in setup["clocks"]:
            lines.append(f"    {name} = 0;")
    lines += ["  end", ""]
    for reset, (clock, cycles) in setup["resets"].items():
        lines += ["  initial begin", f"    #{cycles * setup['clocks'][clock]} {reset} = 1;", "  end", ""]

    # Control outputs sampled mid-cycle once their clock's reset is released
    for clock, signals in setup["controls"].items():
        reset = [name for name, (owner, _) in setup["resets"].items() if owner == clock][0]
        lines += [f"  int {clock}_checked = 0;"]
        lines += [f"  int {variable(signal)} = -1;" for signal in signals]
        lines += [f"  always @(negedge {clock}) begin", f"    if ({reset}) begin",
                  f"      {clock}_checked <= {clock}_checked + 1;"]
        for signal in signals:
            lines += [f"      if ({signal} !== 1'b0 && {signal} !== 1'b1) begin",
                      f'        $display("UNKNOWN {signal} = %b at %0t ps", {signal}, $time);', "      end",
                      f"      if ({signal} === 1'b1 && {variable(signal)} < 0) begin",
                      f"        {variable(signal)} <= {clock}_checked;", "      end"]
        lines += ["    end", "  end", ""]

    lines.append(TRAFFIC[level].replace("NUM_RECORDS", str(tap_width // 8)))
    checked = " ".join(f"{clock} %0d" for clock in setup["controls"])
    arguments = ", ".join(f"{clock}_checked" for clock in setup["controls"])
    signals = [signal for names in setup["controls"].values() for signal in names]
    highs = " ".join(f"{signal} %0d" for signal in signals)
    lines += ["  initial begin", "    wait (done);", f'    $display("CHECKED {checked} cycles", {arguments});',
              f'    $display("FIRST_HIGH {highs}", {", ".join(variable(signal) for signal in signals)});',
              "    $finish;", "  end", "",
              "  initial begin", f"    #{limit_ps};", '    $display("HANG traffic did not finish");', "    $finish;",
              "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--rtl", action="append", default=[], help="RTL sources, in compile order")
    parser.add_argument("--netlist", action="append", default=[], help="the level's netlist, then its partitions'")
    parser.add_argument("--model", action="append", default=[], help="simulation models of macros and kit cells in RTL")
    parser.add_argument("--package", default="rtl/rte_pkg.sv")
    parser.add_argument("--damage", help="rules 'text => replacement' applied to copies of the sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    if bool(arguments.rtl) == bool(arguments.netlist):
        raise CheckError("give either --rtl or --netlist files")
    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    summary = out_dir / "reset_summary.txt"
    if summary.exists():
        summary.unlink()

    sources = [str(Path(path).resolve()) for path in arguments.rtl + arguments.netlist]
    for path in sources + arguments.model + [arguments.package]:
        if not Path(path).is_file():
            raise CheckError(f"file not found: {path}")
    if arguments.damage:
        sources = sim_models.apply_damage(sources, arguments.damage, out_dir)
    models = [str(Path(path).resolve()) for path in arguments.model]
    if arguments.netlist:
        models = sim_models.build(out_dir, sources, models)[0] + models

    tap_width = 8 * scatterers(arguments.package)
    bench = out_dir / "reset_check_bench.sv"
    limit_ps = 40_000_000
    write_bench(bench, arguments.level, tap_width, limit_ps)

    # Compile and run
    kind = "RTL" if arguments.rtl else f"netlist {Path(arguments.netlist[0]).name}"
    image = out_dir / "reset_check.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_check_bench", str(bench)] + models + sources
    compile_seconds = sim_models.run_tool(compile_command, arguments.timeout, out_dir / "iverilog.log", out_dir)
    run_seconds = sim_models.run_tool(["vvp", "-n", str(image)], arguments.timeout, out_dir / "vvp.log", out_dir)
    log = (out_dir / "vvp.log").read_text()

    unknown = [line for line in log.splitlines() if line.startswith("UNKNOWN")]
    hangs = [line for line in log.splitlines() if line.startswith("HANG")]
    checked = re.search(r"^CHECKED (.*) cycles$", log, re.M)
    failures = []
    first = {}
    for line in unknown:
        first.setdefault(line.split()[1], line)
    for line in first.values():
        failures.append(line.replace("UNKNOWN ", "unknown "))
    for line in hangs:
        failures.append(line.replace("HANG ", ""))
    if not checked:
        failures.append("the bench ended without its CHECKED line")

    setup = LEVELS[arguments.level]
    report = [f"Reset check of {arguments.level} ({kind}, four-state, Icarus): compile {compile_seconds:.0f} s, "
              f"run {run_seconds:.0f} s",
              "Control outputs: " + ", ".join(name for names in setup["controls"].values() for name in names)]
    if checked:
        report.append("Cycles checked after reset: " + checked.group(1))
    first_high = re.search(r"^FIRST_HIGH (.*)$", log, re.M)
    if first_high:
        words = first_high.group(1).split()
        pairs = [f"{name} {'never' if cycle == '-1' else cycle}" for name, cycle in zip(words[::2], words[1::2])]
        report.append("First cycle at 1 after reset: " + ", ".join(pairs))
    report.append(f"Unknown samples: {len(unknown)}")
    report.append("")
    for failure in failures:
        report.append(f"FAIL  {failure}")
    verdict = "RESET CHECK FAIL" if failures else "RESET CHECK PASS"
    report.append(f"{verdict}: {arguments.level} {kind}")
    text = "\n".join(report) + "\n"
    summary.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, sim_models.ModelError, OSError, ValueError) as error:
        print(f"RESET CHECK FAIL: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
