// Abeam-CAL bank order and load rules

`timescale 1ns / 1ps

package rules_counts;
  int host_waits = 0;
  int fill_loads = 0;
  int active_loads = 0;
  int read_launches = 0;
  int channel_ends = 0;
  int lane_writes = 0;
  int lane_estimator_reads = 0;
  int lane_host_reads [0:1] = '{0, 0};
  int failures = 0;
endpackage

// Bank order of the history
// Dump writes win a bank, estimator reads come next and host reads last, so a host read
// that waits never leaves its own bank idle.
module history_order (
  input logic       clk,
  input logic       rst_n,
  input logic       host_pending,
  input logic [1:0] host_bank,
  input logic [3:0] bank_ce_next,
  input logic       estimator_pending,
  input logic       estimator_lane,
  input logic [1:0] write_valid
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && host_pending === 1'b1) begin
      if (bank_ce_next[host_bank] !== 1'b1) begin
        rules_counts::failures++;
        $error("rules: host read of bank %0d waits while its bank is idle", host_bank);
      end
      if (estimator_pending && estimator_lane != host_bank[1] && !write_valid[host_bank[1]])
        rules_counts::host_waits++;
    end
  end

endmodule

// Lane order of a history with one 256x128 macro a lane
// A lane's macro takes one access a cycle: its dump write, else the estimator's read of the lane,
// else a waiting host read of either of the lane's banks, which reads the whole row.
module history_lane_order (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  write_valid,
  input logic [15:0] write_addr,
  input logic        estimator_pending,
  input logic        estimator_lane,
  input logic [7:0]  estimator_addr,
  input logic        host_pending,
  input logic [10:0] host_pending_addr,
  input logic [1:0]  lane_ce,
  input logic [1:0]  lane_we,
  input logic [15:0] lane_addr
);

  typedef enum int {IDLE, DUMP_WRITE, ESTIMATOR_READ, HOST_READ} access_t;

  access_t due [0:1];
  logic [7:0] due_addr [0:1];
  logic due_half;
  bit armed = 1'b0;

  function automatic string describe(access_t access);
    case (access)
      DUMP_WRITE: return "a dump write";
      ESTIMATOR_READ: return "an estimator read";
      HOST_READ: return "a host read";
      default: return "no access";
    endcase
  endfunction

  always @(posedge clk) begin
    // Compare what each macro took at this edge with the access that the order gave it
    if (armed) begin
      for (int lane = 0; lane < 2; lane++) begin
        access_t taken;
        taken = lane_ce[lane] !== 1'b1 ? IDLE : lane_we[lane] === 1'b1 ? DUMP_WRITE : ESTIMATOR_READ;
        if (due[lane] == HOST_READ && taken == IDLE) begin
          rules_counts::failures++;
          $error("rules: host read of lane %0d waits while its macro is idle", lane);
        end else if ((due[lane] == IDLE) != (taken == IDLE)
                     || (due[lane] == DUMP_WRITE) != (taken == DUMP_WRITE)) begin
          rules_counts::failures++;
          $error("rules: lane %0d macro takes %s where the order gives %s", lane,
                 taken == IDLE ? "no access" : taken == DUMP_WRITE ? "a write" : "a read", describe(due[lane]));
        end else if (due[lane] != IDLE && lane_addr[lane*8 +: 8] !== due_addr[lane]) begin
          rules_counts::failures++;
          $error("rules: lane %0d macro takes %s of row %h, not row %h", lane, describe(due[lane]),
                 lane_addr[lane*8 +: 8], due_addr[lane]);
        end else begin
          case (due[lane])
            DUMP_WRITE: rules_counts::lane_writes++;
            ESTIMATOR_READ: rules_counts::lane_estimator_reads++;
            HOST_READ: rules_counts::lane_host_reads[due_half]++;
            default: ;
          endcase
        end
      end
    end

    // Give each lane its access for the next edge
    armed = rst_n === 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      due[lane] = IDLE;
      due_addr[lane] = 8'h00;
      if (write_valid[lane] === 1'b1) begin
        due[lane] = DUMP_WRITE;
        due_addr[lane] = write_addr[lane*8 +: 8];
      end else if (estimator_pending === 1'b1 && estimator_lane == lane) begin
        due[lane] = ESTIMATOR_READ;
        due_addr[lane] = estimator_addr;
      end else if (host_pending === 1'b1 && host_pending_addr[10] == lane) begin
        due[lane] = HOST_READ;
        due_addr[lane] = host_pending_addr[8:1];
      end
    end
    due_half = host_pending_addr[9];

    if (armed && host_pending === 1'b1 && estimator_pending === 1'b1 && estimator_lane != host_pending_addr[10]
        && write_valid[host_pending_addr[10]] !== 1'b1)
      rules_counts::host_waits++;
  end

endmodule

// ZERO_FILL status gate
// The status loads in the cycle after a lane's fill mark or a ZERO_FILL write, and through reset.
module zero_fill_rule (
  input logic clk,
  input logic rst_n,
  input logic lane0_fill,
  input logic lane1_fill,
  input logic zero_fill_write,
  input logic zero_fill_load
);

  logic allowed;
  logic started = 1'b0;

  always @(posedge clk) begin
    if (started && rst_n === 1'b1 && zero_fill_load === 1'b1) begin
      if (allowed !== 1'b1) begin
        rules_counts::failures++;
        $error("rules: ZERO_FILL loads without a fill mark or a write");
      end
      rules_counts::fill_loads++;
    end
    allowed <= !rst_n || lane0_fill || lane1_fill || zero_fill_write;
    started <= 1'b1;
  end

endmodule

// Gate of the enables in force
// ACTIVE_EN loads only in the cycle after a chirp starts a round, and through reset.
module active_rule (
  input logic clk,
  input logic rst_n,
  input logic chirp_start,
  input logic active_load
);

  logic allowed;
  logic started = 1'b0;

  always @(posedge clk) begin
    if (started && rst_n === 1'b1 && active_load === 1'b1) begin
      if (allowed !== 1'b1) begin
        rules_counts::failures++;
        $error("rules: ACTIVE_EN loads without a chirp");
      end
      rules_counts::active_loads++;
    end
    allowed <= !rst_n || chirp_start;
    started <= 1'b1;
  end

endmodule

// Held write data of the AHB subordinate
// It loads in the launch of a write alone, since reads carry no data.
module held_data_rule (
  input logic hclk,
  input logic hrst_n,
  input logic launch,
  input logic launch_write,
  input logic write_phase
);

  always @(posedge hclk) begin
    if (hrst_n === 1'b1 && launch_write === 1'b1 && !(launch === 1'b1 && write_phase === 1'b1)) begin
      rules_counts::failures++;
      $error("rules: held write data loads in the launch of a read");
    end
    if (hrst_n === 1'b1 && launch === 1'b1 && write_phase === 1'b0)
      rules_counts::read_launches++;
  end

endmodule

// CORDIC against the channel's END
// Every CORDIC operation of the microcode completes before its channel ends, so the fetch
// gate never closes while the CORDIC still counts.
module cordic_rule (
  input logic       clk,
  input logic       rst_n,
  input logic       channel_end,
  input logic [4:0] cordic_left
);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && channel_end === 1'b1) begin
      if (!(cordic_left <= 5'd1)) begin
        rules_counts::failures++;
        $error("rules: a channel ends with the CORDIC %0d cycles from its result", cordic_left);
      end
      rules_counts::channel_ends++;
    end
  end

endmodule

`ifdef HISTORY_LANE_MACROS
bind cal_history history_lane_order u_rules (.*);
`else
bind cal_history history_order u_rules (.*);
`endif
bind abeam_cal zero_fill_rule u_rules (
  .clk             (clk),
  .rst_n           (u_csr.rst_n),
  .lane0_fill      (lane0_fill_next),
  .lane1_fill      (lane1_fill_next),
  .zero_fill_write (u_csr.register_write & u_csr.to_zero_fill),
  .zero_fill_load  (u_csr.zero_fill_load)
);
bind cal_slot_ctrl active_rule u_rules (.*);
bind cal_ahb_slave held_data_rule u_rules (.*);
bind cal_est_seq cordic_rule u_rules (.*);
