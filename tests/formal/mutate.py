import argparse
import pathlib
import shutil
import sys

# EDITS
# Each edit names a line of the RTL and the text it must hold there, so that a moved or
# changed line stops the script instead of changing something else.
RENAME_LANE = (2, "module lane #(", "module lane_mutant #(")
RENAME_INGEST = (2, "module ingest (", "module ingest_mutant (")
RENAME_STAGE_RAM = (2, "module sram_256x32 (", "module sram_256x32_mutant (")
GATE_LINE = 80

MUTANTS = {
    "lane_1": ("lane.sv", [RENAME_LANE,
                           (GATE_LINE, "lane_clock_enable || readback_hit || readback_delay1 ||", "1'b1 ||")]),
    "lane_95": ("lane.sv", [RENAME_LANE,
                            (70, "logic reset_done;",
                             "logic reset_done;\n  logic reset_done_stored;\n\n"
                             "  assign reset_done = !reset_done_stored;"),
                            (74, "reset_done <= 1'b0;", "reset_done_stored <= 1'b0;"),
                            (76, "reset_done <= 1'b1;", "reset_done_stored <= 1'b1;")]),
    "lane_98": ("lane.sv", [RENAME_LANE, (GATE_LINE, "|| !reset_done;", "|| !(!reset_done);")]),
    "lane_99": ("lane.sv", [RENAME_LANE, (GATE_LINE, "|| !reset_done;", "|| !1'b0;")]),
    "lane_105": ("lane.sv", [RENAME_LANE, (GATE_LINE, "|| !reset_done;", "|| (!(!reset_done));")]),
    "ingest_22": ("ingest.sv", [RENAME_INGEST, (213, "tap_count <= 6'd0;", "")]),
    "sram_256x32_15": ("sram_256x32.sv", [RENAME_STAGE_RAM, (15, ".clk0   (clk),", ".clk0   (!clk),")]),
}

PLANTED = {
    # The lane's gate loses the term that keeps the clock on for the read-back capture.
    "lane_planted": ("lane.sv", [(GATE_LINE, "|| readback_delay2 ", "")]),
    # The reported energy follows the running energy in every cycle.
    "lane_peak_planted": ("lane_peak.sv", [(94, "if (peak_report) begin", "if (1'b1) begin"),
                                           (95, "best_energy <= best_key[40:9];", "best_energy <= energy;")]),
    # Phase words carry the lane number of the job behind them.
    "sweep_ctrl_planted": ("sweep_ctrl.sv", [(514, "param_lane <= job4_lane;", "param_lane <= job3_lane;")]),
    # The header no longer loads tap_count, so a fragment counts its taps on from the reset value.
    "ingest_planted": ("ingest.sv", [(217, "tap_count <= 6'd0;", "tap_count <= tap_count;")]),
    # The write data reaches the inverted-clock macro one cycle late.
    "sram_256x32_15_planted": ("sram_256x32.sv", [RENAME_STAGE_RAM,
                                                   (10, ");", ");\n\n  logic [31:0] late_data;\n\n"
                                                    "  always_ff @(posedge clk) begin\n"
                                                    "    late_data <= write_data;\n  end"),
                                                   (15, ".clk0   (clk),", ".clk0   (!clk),"),
                                                   (20, ".din0   (write_data),", ".din0   (late_data),")]),
}

# A planted copy of a mutant carries the planted fault as well.
for number in ("1", "95", "98", "99", "105"):
    source, edits = MUTANTS[f"lane_{number}"]
    PLANTED[f"lane_{number}_planted"] = (source, PLANTED["lane_planted"][1] + edits)
PLANTED["ingest_22_planted"] = ("ingest.sv", PLANTED["ingest_planted"][1] + MUTANTS["ingest_22"][1])


def apply(lines, edits, name):
    result = list(lines)
    for number, old, new in sorted(edits, key=lambda edit: edit[0], reverse=True):
        if number > len(result) or old not in result[number - 1]:
            sys.exit(f"mutate: {name}: line {number} does not hold '{old}'")
        result[number - 1] = result[number - 1].replace(old, new, 1)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rtl = pathlib.Path(arguments.rtl)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    for source in sorted(rtl.glob("*.sv")):
        shutil.copyfile(source, out / source.name)

    variants = {**MUTANTS, **PLANTED}
    for name, (source, edits) in variants.items():
        lines = (rtl / source).read_text().split("\n")
        (out / f"{name}.sv").write_text("\n".join(apply(lines, edits, name)))
    print(f"mutate: {len(MUTANTS)} mutants and {len(PLANTED)} planted copies in {out}")


if __name__ == "__main__":
    main()
