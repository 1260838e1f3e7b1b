import sys

source = open(sys.argv[1]).read()


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"mutate.py: expected one match of {old!r}")
    return text.replace(old, new)


map_block = """    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_hit <= '0;
      end else begin
        group_hit <= map_hit_next[LAST:FIRST];
      end
    end
"""

split_block = """    if (g == 3) begin : g_mutant
{group3}
    end else begin : g_kept
      always_ff @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
          group_hit <= '0;
        end else begin
          group_hit <= map_hit_next[LAST:FIRST];
        end
      end
    end
"""

unreset = """      always_ff @(posedge map_clk) begin
        group_hit <= map_hit_next[LAST:FIRST];
      end"""

inverted = """      always_ff @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
          group_hit <= '0;
        end else begin
          group_hit <= ~map_hit_next[LAST:FIRST];
        end
      end"""

# mutant 31 (group 3's hit map never reset), and a visible control
for name, group3 in (("group_hit_unreset", unreset), ("group_hit_inverted", inverted)):
    text = replace_once(source, "module lane_selector\n", f"module {name}\n")
    text = replace_once(text, map_block, split_block.replace("{group3}", group3))
    print(text)
