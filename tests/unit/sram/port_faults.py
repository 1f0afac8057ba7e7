import pathlib
import sys

GATE = """  fpe_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (req_ce),
    .test_enable (scan_en),"""

# Outcome wanted with the project's macro models and with the strict ones, and the edits
FAULTS = {
    "none": ("pass", "pass", []),
    # output register loads one edge after the word is due
    "late": ("caught", "caught", [(
        "  assign rdata_load = (read_done_q | hold_valid_q) & ~stall_q;",
        "  logic load_late_q;\n"
        "  always_ff @(posedge clk) load_late_q <= (read_done_q | hold_valid_q) & ~stall_q;\n"
        "  assign rdata_load = load_late_q & ~stall_q;")]),
    # output register takes the macro output at the end of a stall instead of the hold register
    "stale": ("caught", "caught", [(
        "      rdata <= hold_q;",
        "      rdata <= macro_rdata;")]),
    # hold register loads again at every stalled edge after the first
    "reload": ("caught", "caught", [(
        "    .enable      (read_done_q & stall_q),",
        "    .enable      ((read_done_q | hold_valid_q) & stall_q),")]),
    # the hold register is skipped when no request waits, trusting the gated macro to keep its word
    "gated_hold": ("missed", "caught", [
        ("      read_done_q <= macro_ce & ~req_we;",
         "      read_done_q <= (macro_ce & ~req_we) | (read_done_q & stall_q & ~req_ce);"),
        ("      if (read_done_q & stall_q) begin",
         "      if (read_done_q & stall_q & req_ce) begin"),
        ("    .enable      (read_done_q & stall_q),",
         "    .enable      (read_done_q & stall_q & req_ce),")]),
    # the output register loads in reset, taking whatever the macro gives
    "reset_load": ("caught", "caught", [(
        "      read_done_q <= 1'b0;",
        "      read_done_q <= 1'b1;")]),
    "gate_stall": ("caught", "caught", [(GATE, GATE.replace("(req_ce)", "(macro_ce)"))]),
    "gate_open": ("caught", "caught", [(GATE, GATE.replace("(req_ce)", "(1'b1)"))]),
    "gate_no_test": ("caught", "caught", [(GATE, GATE.replace("(scan_en)", "(1'b0)"))]),
}


def main():
    source = pathlib.Path(sys.argv[1]).read_text()
    out = pathlib.Path(sys.argv[2])
    # The port's own assertions are dropped from every copy, so a fault is credited to the testbench.
    start = source.index("  // ASSERTIONS")
    end = source.rindex("endmodule")
    bare = source[:start] + source[end:]
    for name, (project, strict, edits) in FAULTS.items():
        text = bare
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"port_faults: {name}: the line to change is found {text.count(old)} times")
            text = text.replace(old, new)
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "fpe_sram_port.sv").write_text(text)
        print(name, project, strict)


if __name__ == "__main__":
    main()
