// Abeam-CAL operand hold assertions

`timescale 1ns / 1ps

package power_hold_counts;
  int sum_holds = 0;
  int line_holds = 0;
  int writes = 0;
  int loads = 0;
  int failures = 0;
endpackage

// Adder inputs of a lane's correlator
module correlator_hold #(
  parameter int SLOTS = 8
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  load,
  input logic                  sum_load,
  input logic                  sum_loaded,
  input logic                  zero,
  input logic [SLOTS-1:0]      sum_slot,
  input logic [SLOTS-1:0]      sum_write,
  input logic                  record_load,
  input logic [SLOTS-1:0]      add_slot,
  input logic                  add_zero,
  input logic [65:0]           term_b,
  input logic                  term_on,
  input logic [SLOTS-1:0]      read_slot,
  input logic                  read_zero,
  input logic [65:0]           add_term,
  input logic [120*SLOTS-1:0]  sums,
  input logic [119:0]          current_sums
);

  // Form release 2.1's adder inputs
  logic [119:0] old_sums;

  always_comb begin
    old_sums = 120'd0;
    for (int slot = 0; slot < SLOTS; slot++)
      old_sums |= {120{add_slot[slot]}} & sums[120*slot +: 120];
    if (add_zero)
      old_sums = 120'd0;
  end

  wire [65:0] old_term = term_b & {66{term_on}};

  // Hold into the next add
  // A cycle without a loaded sample reads the operands that load at its end. A write of the slot
  // read would move its sums, so such a cycle is left out.
  wire next_add = !sum_loaded && sum_load && !(|(sum_write & sum_slot));

  assert property (@(posedge clk) disable iff (!rst_n) next_add |=> $stable(current_sums))
    else begin
      power_hold_counts::failures++;
      $error("power-hold: correlator sums moved into their add");
    end
  assert property (@(posedge clk) disable iff (!rst_n) next_add |=> $stable(add_term))
    else begin
      power_hold_counts::failures++;
      $error("power-hold: correlator term moved into its add");
    end
  cover property (@(posedge clk) disable iff (!rst_n) next_add) power_hold_counts::sum_holds++;

  // Keep release 2.1's operands after every sum load
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(load) && $past(sum_load) |-> read_slot == add_slot && read_zero == add_zero
                                                      && add_term == old_term)
    else begin
      power_hold_counts::failures++;
      $error("power-hold: correlator operand mux off release 2.1's after a sum load");
    end

  // Write sums and records from release 2.1's operands
  assert property (@(posedge clk) disable iff (!rst_n)
                   (|sum_write) || record_load |-> sum_loaded && current_sums === old_sums && add_term === old_term)
    else begin
      power_hold_counts::failures++;
      $error("power-hold: correlator operands differ from release 2.1's in a write");
    end
  cover property (@(posedge clk) disable iff (!rst_n) (|sum_write) || record_load) power_hold_counts::writes++;

  // Load the flags with every sum load, since sum_loaded loads with them
  assert property (@(posedge clk) disable iff (!rst_n) sum_load |-> load)
    else begin
      power_hold_counts::failures++;
      $error("power-hold: correlator sum load without a load");
    end

endmodule

// Delay-line read of a lane
module line_hold #(
  parameter int SLOTS = 8
) (
  input logic              clk,
  input logic              rst_n,
  input logic              p0_load,
  input logic [5:0]        enable,
  input logic [SLOTS-1:0]  slot_p0,
  input logic [SLOTS-1:0]  select,
  input logic [SLOTS-1:0]  line_select,
  input logic [15:0]       prev_i,
  input logic [15:0]       prev_q,
  input logic [15:0]       older_i,
  input logic [15:0]       older_q
);

  // Mark the P0 cycles of samples
  // p0_load is held high through reset and in the cycle after it, where no sample is in P0.
  logic was_running;
  logic skipped;
  logic [SLOTS-1:0] slot_after;

  wire sample_p0 = p0_load && rst_n && was_running;

  always_ff @(posedge clk) begin
    was_running <= rst_n;
    slot_after <= {slot_p0[SLOTS-2:0], slot_p0[SLOTS-1]};
    if (!rst_n)
      skipped <= 1'b0;
    else if (sample_p0)
      skipped <= !enable[0];
  end

  // Hold after a skipped sample
  // The read moves to the slot after the skipped one and stays there through gaps, and through the
  // next sample's P0 cycle when that sample loads the operands in the slot read.
  wire line_held = skipped && (!sample_p0 || (enable[0] && select == slot_after));

  assert property (@(posedge clk) disable iff (!rst_n) line_held |-> $stable({prev_i, prev_q, older_i, older_q}))
    else begin
      power_hold_counts::failures++;
      $error("power-hold: delay-line read moved after a skipped sample, line select %b", $sampled(line_select));
    end
  cover property (@(posedge clk) disable iff (!rst_n) line_held) power_hold_counts::line_holds++;

  // Load the operands through the lane's select
  assert property (@(posedge clk) disable iff (!rst_n) enable[0] |-> line_select == select)
    else begin
      power_hold_counts::failures++;
      $error("power-hold: line select %b differs from the lane select %b in an operand load",
             $sampled(line_select), $sampled(select));
    end
  cover property (@(posedge clk) disable iff (!rst_n) enable[0]) power_hold_counts::loads++;

endmodule

bind cal_correlator correlator_hold #(.SLOTS(NUM_CHANNELS / 2)) u_power_hold (.*);
bind cal_lane line_hold #(.SLOTS(NUM_CHANNELS / 2)) u_power_hold (
  .clk         (clk),
  .rst_n       (rst_n),
  .p0_load     (p0_load),
  .enable      (enable),
  .slot_p0     (slot_p0),
  .select      (select),
  .line_select (line_select),
  .prev_i      (prev_i),
  .prev_q      (prev_q),
  .older_i     (older_i),
  .older_q     (older_q)
);
