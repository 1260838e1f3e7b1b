import sys

source = open(sys.argv[1]).read()


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"mutate.py: expected one match of {old!r}")
    return text.replace(old, new)


setup_block = """    always_ff @(posedge setup_clk or negedge rst_n) begin
      if (!rst_n) begin
        crossing <= '0;
        span     <= '0;
        absent   <= 1'b0;
      end else begin
        crossing <= age_crossing;
        span     <= age_last;
        absent   <= check_absent;
      end
    end
"""

kept_block = """    always_ff @(posedge setup_clk or negedge rst_n) begin
      if (!rst_n) begin
        crossing <= '0;
        span     <= '0;
      end else begin
        crossing <= age_crossing;
        span     <= age_last;
      end
    end

    if (w == 3) begin : g_mutant
{entry3}
    end else begin : g_kept
      always_ff @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n) begin
          absent <= 1'b0;
        end else begin
          absent <= check_absent;
        end
      end
    end
"""

unreset = """      always_ff @(posedge setup_clk) begin
        absent <= check_absent;
      end"""

inverted = """      always_ff @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n) begin
          absent <= 1'b0;
        end else begin
          absent <= !check_absent;
        end
      end"""

# mutant 28 (entry 3's absent flag never reset), and a visible control
for name, entry3 in (("absent_unreset", unreset), ("absent_inverted", inverted)):
    text = replace_once(source, "module lane_window\n", f"module {name}\n")
    text = replace_once(text, setup_block, kept_block.replace("{entry3}", entry3))
    print(text)
