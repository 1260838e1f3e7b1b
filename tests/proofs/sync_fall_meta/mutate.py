import sys

source = open(sys.argv[1]).read()


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"mutate.py: expected one match of {old!r}")
    return text.replace(old, new)


def variant(name, edits):
    text = replace_once(source, "module hre_dual_edge_sync (", f"module {name} (")
    for old, new in edits:
        text = replace_once(text, old, new)
    return text


fall_block = """  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_meta <= 1'b0;
    end else begin
      fall_meta <= d;
    end
  end"""

rise_block = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_meta <= 1'b0;
    end else begin
      rise_meta <= d;
    end
  end"""

# mutant 104, and two visible controls
print(variant("fall_meta_unreset", [(fall_block, "  always_ff @(negedge clk) begin\n    fall_meta <= d;\n  end")]))
print(variant("fall_meta_inverted", [(fall_block, fall_block.replace("fall_meta <= d;", "fall_meta <= !d;"))]))
print(variant("rise_meta_unreset", [(rise_block, "  always_ff @(posedge clk) begin\n    rise_meta <= d;\n  end")]))
