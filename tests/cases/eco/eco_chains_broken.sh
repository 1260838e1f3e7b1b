# a chain whose third flop no longer takes the second's output must fail the ECO's chain list
mkdir -p build/checks/cases
printf 'chain\tposition\tinstance\tcell\tedge\tclock_root\n0\t0\tf0\tsg13g2_sdfrbpq_1\trise\tclk_lhc\n0\t1\tf1\tsg13g2_sdfrbpq_1\trise\tclk_lhc\n0\t2\tf2\tsg13g2_sdfrbpq_1\trise\tclk_lhc\n' \
  > build/checks/cases/chains_start.txt
cat > build/checks/cases/chains_broken.v <<'NETLIST'
module lane (scan_in, scan_out);
 sg13g2_sdfrbpq_1 f0 (.Q(q0), .CLK(clk), .RESET_B(rst), .SCD(scan_in), .D(d0), .SCE(se));
 sg13g2_buf_2 b0 (.A(q0), .X(q0b));
 sg13g2_sdfrbpq_1 f1 (.Q(q1), .CLK(clk), .RESET_B(rst), .SCD(q0b), .D(d1), .SCE(se));
 sg13g2_sdfrbpq_1 f2 (.Q(scan_out), .CLK(clk), .RESET_B(rst), .SCD(d2), .D(q1), .SCE(se));
endmodule
NETLIST
python3 flow/eco_chains.py build/checks/cases/chains_start.txt build/checks/cases/chains_broken.v \
  build/checks/cases/chains_broken.txt 2>&1 | grep -q 'chain 0 ends at f1, not at the start.s tail f2'
