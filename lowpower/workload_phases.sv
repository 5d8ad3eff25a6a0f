// ====================================================================
// workload_phases.sv
// Phase times of the workload run
// ====================================================================

`timescale 1ns/1ps

module edge_times #(parameter string NAME = "") (input wire signal);

  real first_rise = -1.0;
  real last_rise  = -1.0;
  real first_fall = -1.0;
  real last_fall  = -1.0;
  int  rises      = 0;

  always @(posedge signal) begin
    if (first_rise < 0.0) first_rise = $realtime;
    last_rise = $realtime;
    rises++;
  end

  always @(negedge signal) begin
    if (first_fall < 0.0) first_fall = $realtime;
    last_fall = $realtime;
  end

  final $display("PHASE %-14s rises %6d first_rise %10.3f last_rise %10.3f first_fall %10.3f last_fall %10.3f",
                 NAME, rises, first_rise, last_rise, first_fall, last_fall);

endmodule

module workload_phases (
  input wire clk_pix,
  input wire rst_pix_n,
  input wire rst_fab_n,
  input wire hsel,
  input wire run_enable,
  input wire run_busy,
  input wire pix_in_valid,
  input wire cand_valid
);

  longint pix_cycles = 0;

  always @(posedge clk_pix) pix_cycles++;

  edge_times #("rst_pix_n")    u_rst_pix      (rst_pix_n);
  edge_times #("rst_fab_n")    u_rst_fab      (rst_fab_n);
  edge_times #("hsel")         u_hsel         (hsel);
  edge_times #("run_enable")   u_run_enable   (run_enable);
  edge_times #("run_busy")     u_run_busy     (run_busy);
  edge_times #("pix_in_valid") u_pix_in_valid (pix_in_valid);
  edge_times #("cand_valid")   u_cand_valid   (cand_valid);

  final $display("PHASE end %10.3f clk_pix_edges %0d", $realtime, pix_cycles);

endmodule

bind compare_engine workload_phases u_workload_phases (.*);
