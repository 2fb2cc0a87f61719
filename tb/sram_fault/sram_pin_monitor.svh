`ifndef SRAM_PIN_MONITOR_SVH
`define SRAM_PIN_MONITOR_SVH

// The models record what each macro sees at its enable pins, so that the
// testbench can judge BIST entry and exit without looking inside the chip.
package sram_pins_pkg;

  typedef struct {
    string   name;
    int      words;
    int      ports;
    realtime enable_rise;            // first clock edge that samples BIST_EN high
    realtime enable_fall;            // first clock edge that samples it low again
    realtime first_access;           // first BIST access after the rise
    realtime last_access;
    int      accesses;
    int      functional_accesses;    // MEN high while BIST_EN is high
  } macro_record_t;

  macro_record_t macros [$];

  function automatic int add_macro(input string name, input int words, input int ports);
    macro_record_t record;

    record.name                = name;
    record.words               = words;
    record.ports               = ports;
    record.enable_rise         = -1.0;
    record.enable_fall         = -1.0;
    record.first_access        = -1.0;
    record.last_access         = -1.0;
    record.accesses            = 0;
    record.functional_accesses = 0;
    macros.push_back(record);
    return macros.size() - 1;
  endfunction

endpackage

module sram_pin_monitor #(
  parameter int WORDS = 512,
  parameter int PORTS = 2
) (
  input wire clk,
  input wire a_men,
  input wire a_bist_en,
  input wire a_bist_men,
  input wire b_men,
  input wire b_bist_en,
  input wire b_bist_men
);

  import sram_pins_pkg::*;

  int    index;
  string name;
  bit    armed = 1'b0;
  logic  enable_q;
  logic  active_q;
  logic  bist_access;
  logic  functional_access;

  initial begin
    name  = $sformatf("%m");
    name  = name.substr(0, name.len() - 11);    // drop ".u_monitor"
    index = add_macro(name, WORDS, PORTS);
  end

  // The pins are sampled at the clock edge, as the macro takes them. Nothing
  // is judged before BIST_EN has been seen low once, because a netlist run
  // starts its flops at random values.
  always @(posedge clk) begin
    bist_access       = a_bist_men || (PORTS == 2 && b_bist_men);
    functional_access = a_men || (PORTS == 2 && b_men);

    if (PORTS == 2 && a_bist_en !== b_bist_en) begin
      $error("%s: A_BIST_EN %b and B_BIST_EN %b differ", name, a_bist_en, b_bist_en);
    end

    if (armed) begin
      // The datasheet allows no access in the cycle before and the cycle
      // after a BIST_EN change.
      if (a_bist_en !== enable_q) begin
        if (active_q) begin
          $error("%s: access at the clock edge before BIST_EN %s", name, a_bist_en ? "rose" : "fell");
        end else if (bist_access || functional_access) begin
          $error("%s: access at the clock edge after BIST_EN %s", name, a_bist_en ? "rose" : "fell");
        end
        if (a_bist_en) begin
          macros[index].enable_rise         = $realtime;
          macros[index].enable_fall         = -1.0;
          macros[index].first_access        = -1.0;
          macros[index].last_access         = -1.0;
          macros[index].accesses            = 0;
          macros[index].functional_accesses = 0;
        end else begin
          macros[index].enable_fall = $realtime;
        end
      end

      if (a_bist_en && bist_access) begin
        if (macros[index].first_access < 0.0) begin
          macros[index].first_access = $realtime;
        end
        macros[index].last_access = $realtime;
        macros[index].accesses++;
      end
      if (a_bist_en && functional_access) begin
        macros[index].functional_accesses++;
      end
    end else if (a_bist_en === 1'b0) begin
      armed = 1'b1;
    end

    enable_q = a_bist_en;
    active_q = bist_access || functional_access;
  end

endmodule

`endif
