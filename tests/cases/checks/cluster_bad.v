// ==========================================================================
// cluster_bad.v : cluster netlist far over its area budget
// ==========================================================================

module cgra_cluster (clk);
  input clk;

  sky130_fd_sc_hd__dfxtp_1 bulk0 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk1 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk2 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk3 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk4 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk5 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk6 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk7 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk8 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk9 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk10 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk11 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk12 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk13 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk14 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk15 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk16 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk17 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk18 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk19 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk20 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk21 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk22 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk23 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk24 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk25 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk26 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk27 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk28 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk29 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk30 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk31 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk32 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk33 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk34 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk35 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk36 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk37 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk38 (.CLK(clk));
  sky130_fd_sc_hd__dfxtp_1 bulk39 (.CLK(clk));

endmodule
