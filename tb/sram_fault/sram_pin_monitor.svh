`ifndef SRAM_PIN_MONITOR_SVH
`define SRAM_PIN_MONITOR_SVH

// The models record what each macro sees at its enable pins, so that the
// testbench can judge BIST entry and exit without looking inside the chip.
package sram_pins_pkg;

  // Clock edges kept on either side of each BIST_EN change, with every
  // enable pin that the macro sampled there.
  localparam int AROUND = 8;
  localparam int KEPT   = 2 * AROUND + 1;

  // Bit n of a sample of the enable pins is the pin ENABLE_NAMES[n].
  localparam int ENABLE_PINS = 12;
  localparam string ENABLE_NAMES [ENABLE_PINS] = '{
    "A_MEN", "A_REN", "A_WEN", "A_BIST_MEN", "A_BIST_REN", "A_BIST_WEN",
    "B_MEN", "B_REN", "B_WEN", "B_BIST_MEN", "B_BIST_REN", "B_BIST_WEN"};

  typedef logic [ENABLE_PINS-1:0] enable_pins_t;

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

  // The edges from AROUND before to AROUND after the last rise and the last
  // fall of BIST_EN at each macro, with the enable pins sampled at each, by
  // the macro's index in macros
  localparam int MAX_MACROS = 16;

  realtime      rise_edges [MAX_MACROS][KEPT];
  enable_pins_t rise_pins [MAX_MACROS][KEPT];
  int           rise_kept [MAX_MACROS] = '{default: 0};
  realtime      fall_edges [MAX_MACROS][KEPT];
  enable_pins_t fall_pins [MAX_MACROS][KEPT];
  int           fall_kept [MAX_MACROS] = '{default: 0};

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
    if (macros.size() >= MAX_MACROS) begin
      $error("sram_pins_pkg: more than %0d SRAM models", MAX_MACROS);
    end else begin
      rise_kept[macros.size()] = 0;
      fall_kept[macros.size()] = 0;
    end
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
  input wire a_ren,
  input wire a_wen,
  input wire a_bist_en,
  input wire a_bist_men,
  input wire a_bist_ren,
  input wire a_bist_wen,
  input wire b_men,
  input wire b_ren,
  input wire b_wen,
  input wire b_bist_en,
  input wire b_bist_men,
  input wire b_bist_ren,
  input wire b_bist_wen
);

  import sram_pins_pkg::*;

  int    index;
  string name;
  bit    armed = 1'b0;
  logic  enable_q;
  logic  active_q;
  logic  bist_access;
  logic  functional_access;

  // The last AROUND edges in a ring, and how many edges after the last
  // BIST_EN change are still to be kept
  realtime      ring_edges [AROUND];
  enable_pins_t ring_pins [AROUND];
  int           ring_next = 0;
  int           ring_filled = 0;
  enable_pins_t pins;
  int           rise_left = 0;
  int           fall_left = 0;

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
    pins = {b_bist_wen, b_bist_ren, b_bist_men, b_wen, b_ren, b_men,
            a_bist_wen, a_bist_ren, a_bist_men, a_wen, a_ren, a_men};
    if (PORTS == 1) begin
      pins[ENABLE_PINS-1:ENABLE_PINS/2] = '0;
    end

    // The edges that follow a change, up to AROUND of them
    if (rise_left > 0) begin
      keep_edge(1'b1);
      rise_left--;
    end
    if (fall_left > 0) begin
      keep_edge(1'b0);
      fall_left--;
    end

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
        keep_change(a_bist_en);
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

    ring_edges[ring_next] = $realtime;
    ring_pins[ring_next]  = pins;
    ring_next   = (ring_next + 1) % AROUND;
    ring_filled = ring_filled < AROUND ? ring_filled + 1 : AROUND;

    enable_q = a_bist_en;
    active_q = bist_access || functional_access;
  end

  // A BIST_EN change at this edge: the AROUND edges before it from the ring,
  // then this edge. A rise starts a new run, so it forgets the last fall.
  task automatic keep_change(input logic rising);
    int slot;

    if (index >= MAX_MACROS) begin
      return;
    end
    if (rising) begin
      rise_kept[index] = 0;
      fall_kept[index] = 0;
      fall_left = 0;
    end else begin
      fall_kept[index] = 0;
    end
    for (int back = ring_filled; back > 0; back--) begin
      slot = (ring_next + AROUND - back) % AROUND;
      keep(rising, ring_edges[slot], ring_pins[slot]);
    end
    keep_edge(rising);
    if (rising) begin
      rise_left = AROUND;
    end else begin
      fall_left = AROUND;
    end
  endtask

  task automatic keep_edge(input logic rising);
    keep(rising, $realtime, pins);
  endtask

  task automatic keep(input logic rising, input realtime edge_time, input enable_pins_t sample);
    int slot;

    if (index >= MAX_MACROS) begin
      return;
    end
    if (rising === 1'b1) begin
      slot = rise_kept[index];
      if (slot >= 0 && slot < KEPT) begin
        rise_edges[index][slot] = edge_time;
        rise_pins[index][slot]  = sample;
        rise_kept[index]        = slot + 1;
      end
    end else if (rising === 1'b0) begin
      slot = fall_kept[index];
      if (slot >= 0 && slot < KEPT) begin
        fall_edges[index][slot] = edge_time;
        fall_pins[index][slot]  = sample;
        fall_kept[index]        = slot + 1;
      end
    end
  endtask

endmodule

`endif
