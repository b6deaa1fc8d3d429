#!/usr/bin/env python3
import argparse
import sys

# A gated macro keeps its last output in cycles without an access, where the free-running macro
# gave X in every cycle but the one after a read. The copy written here shows X there again, so
# that a bench run on it still shows a late use of rdata.
WINDOW = """  logic [$bits(rdata) - 1:0] macro_rdata;
  logic read_last = 1'b0;

  always @(posedge clk) begin
    read_last <= {condition};
  end

  assign rdata = read_last ? macro_rdata : 'x;

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("wrapper")
    parser.add_argument("--output", required=True)
    parser.add_argument("--condition", default="ce && !we", help="cycles whose next cycle shows the macro's output")
    parser.add_argument("--extra-reads", action="store_true",
                        help="the macro also reads in every cycle without an access, which must go unseen")
    args = parser.parse_args()

    text = open(args.wrapper).read()
    port = ".rd_out  (rdata)"
    anchor = "  // CLOCK GATE\n"
    if text.count(port) != 1 or text.count(anchor) != 1:
        sys.exit(f"READ WINDOW FAIL: {args.wrapper} has no single macro output or clock gate")
    text = text.replace(port, ".rd_out  (macro_rdata)")
    if args.extra_reads:
        pins = {".enable      (ce),": ".enable      (1'b1),", ".ce_in   (ce),": ".ce_in   (1'b1),",
                ".we_in   (we),": ".we_in   (ce && we),"}
        check = text.find("`ifndef SYNTHESIS")
        if any(text.count(pin) != 1 for pin in pins) or check < 0 or text.count("`endif") != 1:
            sys.exit(f"READ WINDOW FAIL: {args.wrapper} does not have the pins or the check of a gated wrapper")
        for old, new in pins.items():
            text = text.replace(old, new)
        check = text.find("`ifndef SYNTHESIS")
        text = text[:check].rstrip("\n") + "\n" + text[text.index("`endif") + len("`endif"):]
    text = text.replace(anchor, WINDOW.format(condition=args.condition) + anchor)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
