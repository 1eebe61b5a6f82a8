// Estimator sequencer and microcode

module cal_est_seq #(
    parameter NUM_CHANNELS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        est_en,
    input  wire        est_en_next,
    input  wire        dump_done,
    input  wire        dump_done_next,
    input  wire [4:0]  dump_seq,
    input  wire        host_state_busy,

    input  wire        hist_rvalid,
    input  wire        rb_rvalid,
    input  wire        record_en_all,
    input  wire        record_mixed,
    input  wire        record_gen,
    input  wire        kept_gen,

    output reg  [3:0]  channel,
    output reg  [4:0]  pass_seq,
    output reg         hist_req,
    output reg         rb_req,
    output reg         cw_valid,

    output reg         run,
    output wire        run_next,
    output wire        parked,
    output reg         ev_update_done,
    output reg         ev_overrun,
    output reg  [15:0] update_cycles,
    output reg  [15:0] meas_count,
    output reg  [15:0] pred_count,

    output wire [4:0]  read_a_addr,
    output wire [4:0]  read_b_addr,
    output wire [4:0]  read_c_addr,

    output wire        alu_issue,
    output reg  [1:0]  alu_source,
    output wire        alu_subtract,
    output wire        alu_wrap,
    output wire [2:0]  select,
    output wire [23:0] immediate,

    output wire        mac_issue,
    output wire [4:0]  mac_shift,
    output wire        mac_negate,
    output wire        mac_wrap,

    output wire        cordic_issue,
    output reg  [1:0]  cordic_mode,

    output wire        load_issue,
    output wire        store_issue,
    output wire        keep_issue,
    output wire [2:0]  memory_word,
    output wire        tidx_issue,
    output wire        stage_issue,

    output reg         write_a_en,
    output reg  [4:0]  write_a_addr,
    output reg         write_b_en,
    output reg  [4:0]  write_b_addr,
    output reg         write_b_load,
    output reg  [2:0]  write_b_field,
    output reg         gen_load,
    output reg         regs_write,
    output reg         mac_active,
    output reg         cordic_active
);

    // Opcodes
    localparam OP_NOP   = 5'd0;
    localparam OP_ADD   = 5'd1;
    localparam OP_SUB   = 5'd2;
    localparam OP_LDI   = 5'd3;
    localparam OP_MAC   = 5'd4;
    localparam OP_LD    = 5'd5;
    localparam OP_ST    = 5'd6;
    localparam OP_STK   = 5'd7;
    localparam OP_LDR   = 5'd8;
    localparam OP_CGET  = 5'd9;
    localparam OP_CVEC  = 5'd10;
    localparam OP_CROT  = 5'd11;
    localparam OP_CDIV  = 5'd12;
    localparam OP_FETCH = 5'd13;
    localparam OP_WAITR = 5'd14;
    localparam OP_BR    = 5'd15;
    localparam OP_TIDX  = 5'd16;
    localparam OP_STAGE = 5'd17;
    localparam OP_END   = 5'd18;

    // Registers
    localparam R_ZERO  = 5'd0;
    localparam R_A     = 5'd1;
    localparam R_TAU   = 5'd2;
    localparam R_CNT   = 5'd3;
    localparam R_THETA = 5'd4;
    localparam R_OMEGA = 5'd5;
    localparam R_PAA   = 5'd6;
    localparam R_PTT   = 5'd7;
    localparam R_PTH   = 5'd8;
    localparam R_PTO   = 5'd9;
    localparam R_POO   = 5'd10;
    localparam R_QT    = 5'd11;
    localparam R_C     = 5'd12;
    localparam R_QA    = 5'd13;
    localparam R_QTH   = 5'd14;
    localparam R_QOM   = 5'd15;
    localparam R_GRE   = 5'd16;
    localparam R_GIM   = 5'd17;
    localparam R_TAUK  = 5'd18;
    localparam R_ONE   = 5'd19;
    localparam R_ONE16 = 5'd20;
    localparam R_ONE21 = 5'd21;
    localparam R_KC    = 5'd22;
    localparam R_CINC  = 5'd23;
    localparam R_T0    = 5'd24;
    localparam R_T1    = 5'd25;
    localparam R_T2    = 5'd26;
    localparam R_T3    = 5'd27;
    localparam R_T4    = 5'd28;
    localparam R_T5    = 5'd29;
    localparam R_T6    = 5'd30;
    localparam R_T7    = 5'd31;

    // Field values
    localparam POSITIVE = 1'b0;
    localparam NEGATIVE = 1'b1;
    localparam SATURATE = 1'b0;
    localparam WRAP     = 1'b1;

    localparam FIELD_LO  = 5'd0;
    localparam FIELD_HI  = 5'd1;
    localparam FIELD_TOP = 5'd2;
    localparam FIELD_GRE = 5'd3;
    localparam FIELD_GIM = 5'd4;
    localparam FIELD_IDX = 5'd5;
    localparam FIELD_GEN = 5'd6;

    localparam RECORD_EI = 5'd0;
    localparam RECORD_EQ = 5'd1;
    localparam RECORD_PI = 5'd2;
    localparam RECORD_PQ = 5'd3;
    localparam RECORD_LI = 5'd4;
    localparam RECORD_LQ = 5'd5;

    localparam CORDIC_X = 5'd0;
    localparam CORDIC_Z = 5'd2;

    localparam FETCH_SET            = 5'd1;
    localparam FETCH_RECORD_AND_SET = 5'd3;

    localparam BRANCH_SKIP   = 5'd0;
    localparam BRANCH_PRED   = 5'd1;
    localparam BRANCH_FIRST  = 5'd2;

    localparam END_SKIP = 5'd0;
    localparam END_PRED = 5'd1;
    localparam END_MEAS = 5'd2;
    localparam END_INIT = 5'd3;

    // Entry points and branch targets
    localparam LABEL_INIT       = 8'd0;
    localparam LABEL_INIT_FIRST = 8'd16;
    localparam LABEL_PASS       = 8'd36;
    localparam LABEL_PRED       = 8'd174;
    localparam LABEL_SKIP       = 8'd201;

    localparam integer LAST_CHANNEL = NUM_CHANNELS - 1;

    // Modes
    localparam MODE_OFF  = 2'd0;
    localparam MODE_INIT = 2'd1;
    localparam MODE_IDLE = 2'd2;
    localparam MODE_PASS = 2'd3;

    // Microcode ROM
    function [33:0] microcode;
        input [7:0] address;
        begin
            case (address)
                8'd0: microcode = {OP_FETCH, FETCH_SET, 24'd0};
                8'd1: microcode = {OP_BR, BRANCH_FIRST, 16'd0, LABEL_INIT_FIRST};
                8'd2: microcode = {OP_LDI, R_A, 24'd2097152};
                8'd3: microcode = {OP_LDI, R_PAA, 24'd4194304};
                8'd4: microcode = {OP_LDI, R_PTT, 24'd4194304};
                8'd5: microcode = {OP_LDI, R_PTH, 24'd4194304};
                8'd6: microcode = {OP_LDI, R_POO, 24'd4194304};
                8'd7: microcode = {OP_LD, R_QT, 5'd4, FIELD_HI, 14'd0};
                8'd8: microcode = {OP_ST, 5'd0, R_A, R_ZERO, R_ZERO, 9'd0};
                8'd9: microcode = {OP_ST, 5'd1, R_ZERO, R_ZERO, R_ZERO, 9'd0};
                8'd10: microcode = {OP_ST, 5'd2, R_PAA, R_PTT, R_ZERO, 9'd0};
                8'd11: microcode = {OP_ST, 5'd3, R_PTH, R_ZERO, R_ZERO, 9'd0};
                8'd12: microcode = {OP_ST, 5'd4, R_POO, R_QT, R_ZERO, 9'd0};
                8'd13: microcode = {OP_WAITR, 29'd0};
                8'd14: microcode = {OP_STK, 29'd0};
                8'd15: microcode = {OP_END, END_INIT, 24'd0};
                8'd16: microcode = {OP_LDI, R_A, 24'd2097152};
                8'd17: microcode = {OP_LDI, R_PAA, 24'd4194304};
                8'd18: microcode = {OP_LDI, R_PTT, 24'd4194304};
                8'd19: microcode = {OP_LDI, R_PTH, 24'd4194304};
                8'd20: microcode = {OP_LDI, R_POO, 24'd4194304};
                8'd21: microcode = {OP_LDI, R_QT, 24'd16};
                8'd22: microcode = {OP_LDI, R_C, 24'd1048576};
                8'd23: microcode = {OP_LDI, R_QA, 24'd16};
                8'd24: microcode = {OP_LDI, R_QTH, 24'd16};
                8'd25: microcode = {OP_LDI, R_QOM, 24'd256};
                8'd26: microcode = {OP_ST, 5'd0, R_A, R_ZERO, R_ZERO, 9'd0};
                8'd27: microcode = {OP_ST, 5'd1, R_ZERO, R_ZERO, R_ZERO, 9'd0};
                8'd28: microcode = {OP_ST, 5'd2, R_PAA, R_PTT, R_ZERO, 9'd0};
                8'd29: microcode = {OP_ST, 5'd3, R_PTH, R_ZERO, R_ZERO, 9'd0};
                8'd30: microcode = {OP_ST, 5'd4, R_POO, R_QT, R_ZERO, 9'd0};
                8'd31: microcode = {OP_ST, 5'd5, R_C, R_QA, R_ZERO, 9'd0};
                8'd32: microcode = {OP_ST, 5'd6, R_QTH, R_QOM, R_ZERO, 9'd0};
                8'd33: microcode = {OP_WAITR, 29'd0};
                8'd34: microcode = {OP_STK, 29'd0};
                8'd35: microcode = {OP_END, END_INIT, 24'd0};
                8'd36: microcode = {OP_FETCH, FETCH_RECORD_AND_SET, 24'd0};
                8'd37: microcode = {OP_LD, R_ZERO, 5'd7, FIELD_GEN, 14'd0};
                8'd38: microcode = {OP_LD, R_GRE, 5'd7, FIELD_GRE, 14'd0};
                8'd39: microcode = {OP_LD, R_GIM, 5'd7, FIELD_GIM, 14'd0};
                8'd40: microcode = {OP_LD, R_TAUK, 5'd7, FIELD_IDX, 14'd0};
                8'd41: microcode = {OP_LD, R_THETA, 5'd1, FIELD_LO, 14'd0};
                8'd42: microcode = {OP_WAITR, 29'd0};
                8'd43: microcode = {OP_BR, BRANCH_SKIP, 16'd0, LABEL_SKIP};
                8'd44: microcode = {OP_BR, BRANCH_PRED, 16'd0, LABEL_PRED};
                8'd45: microcode = {OP_CVEC, R_ZERO, R_GRE, R_GIM, 14'd0};
                8'd46: microcode = {OP_LD, R_OMEGA, 5'd1, FIELD_HI, 14'd0};
                8'd47: microcode = {OP_LD, R_PTO, 5'd3, FIELD_HI, 14'd0};
                8'd48: microcode = {OP_LD, R_QTH, 5'd6, FIELD_LO, 14'd0};
                8'd49: microcode = {OP_LD, R_PTH, 5'd3, FIELD_LO, 14'd0};
                8'd50: microcode = {OP_LD, R_POO, 5'd4, FIELD_LO, 14'd0};
                8'd51: microcode = {OP_LD, R_QOM, 5'd6, FIELD_HI, 14'd0};
                8'd52: microcode = {OP_LD, R_PAA, 5'd2, FIELD_LO, 14'd0};
                8'd53: microcode = {OP_LD, R_QA, 5'd5, FIELD_HI, 14'd0};
                8'd54: microcode = {OP_LD, R_PTT, 5'd2, FIELD_HI, 14'd0};
                8'd55: microcode = {OP_LD, R_QT, 5'd4, FIELD_HI, 14'd0};
                8'd56: microcode = {OP_LD, R_C, 5'd5, FIELD_LO, 14'd0};
                8'd57: microcode = {OP_LD, R_A, 5'd0, FIELD_LO, 14'd0};
                8'd58: microcode = {OP_LD, R_TAU, 5'd0, FIELD_HI, 14'd0};
                8'd59: microcode = {OP_LD, R_CNT, 5'd0, FIELD_TOP, 14'd0};
                8'd60: microcode = {OP_LDI, R_ONE, 24'd1};
                8'd61: microcode = {OP_LDI, R_ONE16, 24'd65536};
                8'd62: microcode = {OP_LDI, R_ONE21, 24'd2097152};
                8'd63: microcode = {OP_LDI, R_KC, 24'd5094007};
                8'd64: microcode = {OP_LDI, R_CINC, 24'd256};
                8'd65: microcode = {OP_LDR, R_T0, RECORD_PI, 19'd0};
                8'd66: microcode = {OP_LDR, R_T1, RECORD_PQ, 19'd0};
                8'd67: microcode = {OP_MAC, R_T6, R_PTO, R_ONE, R_QTH, 5'd9, POSITIVE, SATURATE, 2'd0};
                8'd68: microcode = {OP_MAC, R_PTO, R_POO, R_ONE, R_PTO, 5'd10, POSITIVE, SATURATE, 2'd0};
                8'd69: microcode = {OP_ADD, R_THETA, R_THETA, R_OMEGA, R_ZERO, 6'd0, WRAP, 2'd0};
                8'd70: microcode = {OP_CVEC, R_ZERO, R_T0, R_T1, 14'd0};
                8'd71: microcode = {OP_ADD, R_PAA, R_PAA, R_QA, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd72: microcode = {OP_ADD, R_PTT, R_PTT, R_QT, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd73: microcode = {OP_MAC, R_T7, R_POO, R_ONE, R_T6, 5'd20, POSITIVE, SATURATE, 2'd0};
                8'd74: microcode = {OP_ADD, R_POO, R_POO, R_QOM, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd75: microcode = {OP_CGET, R_T2, CORDIC_X, 19'd0};
                8'd76: microcode = {OP_CGET, R_T3, CORDIC_Z, 19'd0};
                8'd77: microcode = {OP_MAC, R_C, R_C, R_KC, R_ZERO, 5'd23, POSITIVE, SATURATE, 2'd0};
                8'd78: microcode = {OP_MAC, R_T2, R_T2, R_KC, R_ZERO, 5'd23, POSITIVE, SATURATE, 2'd0};
                8'd79: microcode = {OP_ADD, R_PTH, R_PTH, R_T7, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd80: microcode = {OP_NOP, 21'd0, 8'd1};
                8'd81: microcode = {OP_MAC, R_T4, R_T2, R_PAA, R_ZERO, 5'd21, POSITIVE, SATURATE, 2'd0};
                8'd82: microcode = {OP_NOP, 21'd0, 8'd2};
                8'd83: microcode = {OP_MAC, R_T5, R_T2, R_T4, R_ONE16, 5'd25, POSITIVE, SATURATE, 2'd0};
                8'd84: microcode = {OP_NOP, 21'd0, 8'd7};
                8'd85: microcode = {OP_CDIV, R_ZERO, R_T5, R_ONE16, 14'd0};
                8'd86: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd87: microcode = {OP_CGET, R_T0, CORDIC_X, 19'd0};
                8'd88: microcode = {OP_CGET, R_T1, CORDIC_Z, 19'd0};
                8'd89: microcode = {OP_MAC, R_T0, R_T0, R_C, R_ZERO, 5'd14, POSITIVE, SATURATE, 2'd0};
                8'd90: microcode = {OP_SUB, R_T1, R_T1, R_T3, R_ZERO, 6'd0, WRAP, 2'd0};
                8'd91: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd92: microcode = {OP_SUB, R_T1, R_T1, R_THETA, R_ZERO, 6'd0, WRAP, 2'd0};
                8'd93: microcode = {OP_MAC, R_T3, R_T2, R_A, R_T0, 5'd21, NEGATIVE, SATURATE, 2'd0};
                8'd94: microcode = {OP_MAC, R_T6, R_T0, R_PTH, R_ZERO, 5'd21, POSITIVE, SATURATE, 2'd0};
                8'd95: microcode = {OP_MAC, R_T7, R_T0, R_PTO, R_ZERO, 5'd21, POSITIVE, SATURATE, 2'd0};
                8'd96: microcode = {OP_MAC, R_T1, R_T0, R_T1, R_ZERO, 5'd23, POSITIVE, SATURATE, 2'd0};
                8'd97: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd98: microcode = {OP_MAC, R_T2, R_T0, R_T6, R_ONE16, 5'd25, POSITIVE, SATURATE, 2'd0};
                8'd99: microcode = {OP_NOP, 21'd0, 8'd10};
                8'd100: microcode = {OP_CDIV, R_ZERO, R_T2, R_ONE16, 14'd0};
                8'd101: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd102: microcode = {OP_CGET, R_T5, CORDIC_Z, 19'd0};
                8'd103: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd104: microcode = {OP_MAC, R_T5, R_T4, R_T5, R_ZERO, 5'd20, POSITIVE, SATURATE, 2'd0};
                8'd105: microcode = {OP_ADD, R_CNT, R_CNT, R_CINC, R_ZERO, 6'd0, WRAP, 2'd0};
                8'd106: microcode = {OP_NOP, 21'd0, 8'd1};
                8'd107: microcode = {OP_MAC, R_A, R_T5, R_T3, R_A, 5'd21, POSITIVE, SATURATE, 2'd0};
                8'd108: microcode = {OP_MAC, R_PAA, R_T5, R_T4, R_PAA, 5'd21, NEGATIVE, SATURATE, 2'd0};
                8'd109: microcode = {OP_LDR, R_T4, RECORD_EI, 19'd0};
                8'd110: microcode = {OP_LDR, R_T5, RECORD_EQ, 19'd0};
                8'd111: microcode = {OP_NOP, 21'd0, 8'd12};
                8'd112: microcode = {OP_CVEC, R_ZERO, R_T4, R_T5, 14'd0};
                8'd113: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd114: microcode = {OP_CGET, R_T2, CORDIC_Z, 19'd0};
                8'd115: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd116: microcode = {OP_MAC, R_T4, R_T6, R_T2, R_ZERO, 5'd20, POSITIVE, SATURATE, 2'd0};
                8'd117: microcode = {OP_MAC, R_T5, R_T7, R_T2, R_ZERO, 5'd20, POSITIVE, SATURATE, 2'd0};
                8'd118: microcode = {OP_NOP, 21'd0, 8'd1};
                8'd119: microcode = {OP_MAC, R_THETA, R_T4, R_T1, R_THETA, 5'd19, POSITIVE, WRAP, 2'd0};
                8'd120: microcode = {OP_MAC, R_OMEGA, R_T5, R_T1, R_OMEGA, 5'd29, POSITIVE, WRAP, 2'd0};
                8'd121: microcode = {OP_MAC, R_PTH, R_T4, R_T6, R_PTH, 5'd21, NEGATIVE, SATURATE, 2'd0};
                8'd122: microcode = {OP_MAC, R_PTO, R_T4, R_T7, R_PTO, 5'd21, NEGATIVE, SATURATE, 2'd0};
                8'd123: microcode = {OP_MAC, R_POO, R_T5, R_T7, R_POO, 5'd21, NEGATIVE, SATURATE, 2'd0};
                8'd124: microcode = {OP_LDR, R_T4, RECORD_LI, 19'd0};
                8'd125: microcode = {OP_LDR, R_T5, RECORD_LQ, 19'd0};
                8'd126: microcode = {OP_NOP, 21'd0, 8'd9};
                8'd127: microcode = {OP_CVEC, R_ZERO, R_T4, R_T5, 14'd0};
                8'd128: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd129: microcode = {OP_CGET, R_T3, CORDIC_X, 19'd0};
                8'd130: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd131: microcode = {OP_MAC, R_T3, R_T3, R_C, R_ZERO, 5'd14, POSITIVE, SATURATE, 2'd0};
                8'd132: microcode = {OP_SUB, R_T7, R_ZERO, R_THETA, R_ZERO, 6'd0, WRAP, 2'd0};
                8'd133: microcode = {OP_ST, 5'd1, R_THETA, R_OMEGA, R_ZERO, 9'd0};
                8'd134: microcode = {OP_ST, 5'd3, R_PTH, R_PTO, R_ZERO, 9'd0};
                8'd135: microcode = {OP_ST, 5'd4, R_POO, R_QT, R_ZERO, 9'd0};
                8'd136: microcode = {OP_ADD, R_T2, R_T3, R_T0, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd137: microcode = {OP_SUB, R_T0, R_TAUK, R_TAU, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd138: microcode = {OP_NOP, 21'd0, 8'd13};
                8'd139: microcode = {OP_CDIV, R_ZERO, R_A, R_ONE21, 14'd0};
                8'd140: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd141: microcode = {OP_CGET, R_T1, CORDIC_X, 19'd0};
                8'd142: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd143: microcode = {OP_MAC, R_T1, R_T1, R_C, R_ZERO, 5'd14, POSITIVE, SATURATE, 2'd0};
                8'd144: microcode = {OP_NOP, 21'd0, 8'd2};
                8'd145: microcode = {OP_ADD, R_T2, R_T2, R_T1, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd146: microcode = {OP_SUB, R_T3, R_T3, R_T1, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd147: microcode = {OP_MAC, R_T4, R_T2, R_PTT, R_ZERO, 5'd21, POSITIVE, SATURATE, 2'd0};
                8'd148: microcode = {OP_MAC, R_T3, R_T2, R_T0, R_T3, 5'd21, POSITIVE, SATURATE, 2'd0};
                8'd149: microcode = {OP_NOP, 21'd0, 8'd1};
                8'd150: microcode = {OP_MAC, R_T5, R_T2, R_T4, R_ONE16, 5'd25, POSITIVE, SATURATE, 2'd0};
                8'd151: microcode = {OP_NOP, 21'd0, 8'd9};
                8'd152: microcode = {OP_CDIV, R_ZERO, R_T5, R_ONE16, 14'd0};
                8'd153: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd154: microcode = {OP_CGET, R_T6, CORDIC_Z, 19'd0};
                8'd155: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd156: microcode = {OP_MAC, R_T6, R_T6, R_KC, R_ZERO, 5'd23, POSITIVE, SATURATE, 2'd0};
                8'd157: microcode = {OP_NOP, 21'd0, 8'd19};
                8'd158: microcode = {OP_CROT, R_ZERO, R_T6, R_ZERO, R_T7, 9'd0};
                8'd159: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd160: microcode = {OP_CGET, R_T5, CORDIC_Z, 19'd0};
                8'd161: microcode = {OP_NOP, 21'd0, 8'd0};
                8'd162: microcode = {OP_MAC, R_T5, R_T4, R_T5, R_ZERO, 5'd20, POSITIVE, SATURATE, 2'd0};
                8'd163: microcode = {OP_NOP, 21'd0, 8'd2};
                8'd164: microcode = {OP_MAC, R_TAU, R_T5, R_T3, R_TAU, 5'd21, POSITIVE, SATURATE, 2'd0};
                8'd165: microcode = {OP_MAC, R_PTT, R_T5, R_T4, R_PTT, 5'd21, NEGATIVE, SATURATE, 2'd0};
                8'd166: microcode = {OP_NOP, 21'd0, 8'd1};
                8'd167: microcode = {OP_TIDX, R_ZERO, R_TAU, 19'd0};
                8'd168: microcode = {OP_ST, 5'd0, R_A, R_TAU, R_CNT, 9'd0};
                8'd169: microcode = {OP_ST, 5'd2, R_PAA, R_PTT, R_ZERO, 9'd0};
                8'd170: microcode = {OP_STK, 29'd0};
                8'd171: microcode = {OP_NOP, 21'd0, 8'd10};
                8'd172: microcode = {OP_STAGE, 29'd0};
                8'd173: microcode = {OP_END, END_MEAS, 24'd0};
                8'd174: microcode = {OP_LDI, R_ONE, 24'd1};
                8'd175: microcode = {OP_LD, R_OMEGA, 5'd1, FIELD_HI, 14'd0};
                8'd176: microcode = {OP_LD, R_PAA, 5'd2, FIELD_LO, 14'd0};
                8'd177: microcode = {OP_LD, R_PTT, 5'd2, FIELD_HI, 14'd0};
                8'd178: microcode = {OP_LD, R_PTH, 5'd3, FIELD_LO, 14'd0};
                8'd179: microcode = {OP_LD, R_PTO, 5'd3, FIELD_HI, 14'd0};
                8'd180: microcode = {OP_LD, R_POO, 5'd4, FIELD_LO, 14'd0};
                8'd181: microcode = {OP_LD, R_QT, 5'd4, FIELD_HI, 14'd0};
                8'd182: microcode = {OP_LD, R_QA, 5'd5, FIELD_HI, 14'd0};
                8'd183: microcode = {OP_LD, R_QTH, 5'd6, FIELD_LO, 14'd0};
                8'd184: microcode = {OP_LD, R_QOM, 5'd6, FIELD_HI, 14'd0};
                8'd185: microcode = {OP_NOP, 21'd0, 8'd1};
                8'd186: microcode = {OP_MAC, R_T0, R_PTO, R_ONE, R_QTH, 5'd9, POSITIVE, SATURATE, 2'd0};
                8'd187: microcode = {OP_MAC, R_PTO, R_POO, R_ONE, R_PTO, 5'd10, POSITIVE, SATURATE, 2'd0};
                8'd188: microcode = {OP_ADD, R_THETA, R_THETA, R_OMEGA, R_ZERO, 6'd0, WRAP, 2'd0};
                8'd189: microcode = {OP_ADD, R_PAA, R_PAA, R_QA, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd190: microcode = {OP_ADD, R_PTT, R_PTT, R_QT, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd191: microcode = {OP_MAC, R_T1, R_POO, R_ONE, R_T0, 5'd20, POSITIVE, SATURATE, 2'd0};
                8'd192: microcode = {OP_ADD, R_POO, R_POO, R_QOM, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd193: microcode = {OP_NOP, 21'd0, 8'd1};
                8'd194: microcode = {OP_ADD, R_PTH, R_PTH, R_T1, R_ZERO, 6'd0, SATURATE, 2'd0};
                8'd195: microcode = {OP_ST, 5'd1, R_THETA, R_OMEGA, R_ZERO, 9'd0};
                8'd196: microcode = {OP_ST, 5'd2, R_PAA, R_PTT, R_ZERO, 9'd0};
                8'd197: microcode = {OP_ST, 5'd3, R_PTH, R_PTO, R_ZERO, 9'd0};
                8'd198: microcode = {OP_ST, 5'd4, R_POO, R_QT, R_ZERO, 9'd0};
                8'd199: microcode = {OP_STK, 29'd0};
                8'd200: microcode = {OP_END, END_PRED, 24'd0};
                8'd201: microcode = {OP_END, END_SKIP, 24'd0};
                default: microcode = {OP_NOP, 29'd0};
            endcase
        end
    endfunction

    reg [1:0]  mode;
    reg [7:0]  pc;
    reg [33:0] instruction;
    reg [7:0]  hold_count;
    reg        want_record;
    reg        want_readback;
    reg        have_record;
    reg        have_readback;
    reg        constants_done;
    reg [15:0] elapsed;

    // Instruction fields
    wire [4:0]  opcode       = instruction[33:29];
    wire [4:0]  field_rd     = instruction[28:24];
    wire [4:0]  field_ra     = instruction[23:19];
    wire [4:0]  field_rb     = instruction[18:14];
    wire [4:0]  field_rc     = instruction[13:9];
    wire [4:0]  field_shift  = instruction[8:4];
    wire        field_negate = instruction[3];
    wire        field_wrap   = instruction[2];
    wire [7:0]  field_target = instruction[7:0];

    wire running = mode == MODE_INIT || mode == MODE_PASS;

    // Gates of the registers that rest while the sequencer waits
    // The sequencer gate stays open for three cycles after the last channel,
    // so that the write-back pipelines drain. The counter gate is open
    // whenever the estimator is not idle, except while it is parked and the
    // next est_en is low, since the init pass clears the counters as it
    // leaves the off mode. Both are open through reset, so that the reset
    // reaches the registers behind them.
    reg       awake;
    reg [1:0] draining;
    reg       counting;
    wire      seq_clk;
    wire      count_clk;

    cal_clock_gate u_seq_gate (
        .clk       (clk),
        .enable    (awake | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (seq_clk)
    );

    cal_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (counting | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    // Holds, branches and channel ends
    wire responses_in  = (!want_record || have_record) && (!want_readback || have_readback);
    wire nop_holding   = opcode == OP_NOP && hold_count != field_target;
    wire waitr_holding = opcode == OP_WAITR && !responses_in;
    wire holding       = nop_holding || waitr_holding;
    wire channel_end   = running && opcode == OP_END;
    wire last_channel  = channel == LAST_CHANNEL[3:0];

    // Branch conditions, registered off the fetch path
    reg skip_flag;
    reg pred_flag;

    always @(posedge seq_clk) begin
        if (!rst_n) begin
            skip_flag <= 1'b0;
            pred_flag <= 1'b0;
        end else begin
            skip_flag <= !record_en_all;
            pred_flag <= record_mixed || record_gen != kept_gen;
        end
    end

    reg branch_condition;

    always @(*) begin
        case (field_rd[1:0])
            2'd0:    branch_condition = skip_flag;
            2'd1:    branch_condition = pred_flag;
            2'd2:    branch_condition = !constants_done;
            default: branch_condition = 1'b1;
        endcase
    end

    wire       branch_taken = opcode == OP_BR && branch_condition;
    wire [7:0] pc_next      = branch_taken ? field_target : pc + 8'd1;

    // Pass and channel control
    reg [1:0] mode_next;
    reg       start_channel;
    reg       first_channel;
    reg [7:0] entry;

    always @(*) begin
        mode_next     = mode;
        start_channel = 1'b0;
        first_channel = 1'b0;
        entry         = LABEL_PASS;
        case (mode)
            MODE_OFF: begin
                if (est_en && !host_state_busy) begin
                    mode_next     = MODE_INIT;
                    start_channel = 1'b1;
                    first_channel = 1'b1;
                    entry         = LABEL_INIT;
                end
            end
            MODE_IDLE: begin
                if (!est_en) begin
                    mode_next = MODE_OFF;
                end else if (dump_done) begin
                    mode_next     = MODE_PASS;
                    start_channel = 1'b1;
                    first_channel = 1'b1;
                end
            end
            MODE_INIT: begin
                if (channel_end) begin
                    if (!est_en) begin
                        mode_next = MODE_OFF;
                    end else if (last_channel) begin
                        mode_next = MODE_IDLE;
                    end else begin
                        start_channel = 1'b1;
                        entry         = LABEL_INIT;
                    end
                end
            end
            default: begin
                if (channel_end) begin
                    if (last_channel) begin
                        mode_next = est_en ? MODE_IDLE : MODE_OFF;
                    end else if (!est_en) begin
                        mode_next = MODE_OFF;
                    end else begin
                        start_channel = 1'b1;
                    end
                end
            end
        endcase
    end

    assign run_next = mode_next == MODE_INIT || mode_next == MODE_PASS;
    assign parked   = mode == MODE_OFF && !est_en;

    wire [7:0]  rom_address      = start_channel ? entry : pc_next;
    wire [33:0] rom_instruction  = microcode(rom_address);
    wire        advance          = running && !holding && !channel_end;

    // Gate of the fetch, mode and step registers
    // They change only while a pass runs, while the MAC or the CORDIC drains,
    // and when the mode leaves off or idle. The enable takes the next mode and
    // the next est_en and dump_done, so that it opens at the edge at which a
    // wake-up arrives. It stays open through reset.
    reg        fetch_load;
    wire       fetch_clk;
    reg        mac_issued;
    reg  [4:0] cordic_left;

    always @(posedge clk) begin
        if (!rst_n)
            fetch_load <= 1'b1;
        else
            fetch_load <= run_next || mac_issue || cordic_issue || cordic_left > 5'd1
                          || (mode_next == MODE_OFF && est_en_next)
                          || (mode_next == MODE_IDLE && (!est_en_next || dump_done_next));
    end

    cal_clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (fetch_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (fetch_clk)
    );

    always @(posedge fetch_clk) begin
        if (!rst_n) begin
            mode        <= MODE_OFF;
            run         <= 1'b0;
            channel     <= 4'd0;
            pass_seq    <= 5'd0;
            pc          <= 8'd0;
            instruction <= {OP_NOP, 29'd0};
        end else begin
            mode <= mode_next;
            run  <= run_next;

            // Channel and tag
            if (start_channel && first_channel)
                channel <= 4'd0;
            else if (start_channel)
                channel <= channel + 4'd1;
            if (mode == MODE_IDLE && start_channel)
                pass_seq <= dump_seq;

            // Fetch
            if (start_channel || advance) begin
                pc          <= rom_address;
                instruction <= rom_instruction;
            end else if (!run_next) begin
                instruction <= {OP_NOP, 29'd0};
            end
        end
    end

    // Open the gates
    always @(posedge clk) begin
        if (!rst_n) begin
            awake    <= 1'b1;
            draining <= 2'b11;
            counting <= 1'b1;
        end else begin
            awake    <= run_next || run || draining != 2'b00;
            draining <= {draining[0], run};
            counting <= mode_next != MODE_IDLE && !(mode_next == MODE_OFF && !est_en_next && !run);
        end
    end

    // Count the cycles of a NOP
    always @(posedge seq_clk) begin
        if (!rst_n)
            hold_count <= 8'd0;
        else if (running && nop_holding)
            hold_count <= hold_count + 8'd1;
        else
            hold_count <= 8'd0;
    end

    // Decode
    wire op_add   = running && opcode == OP_ADD;
    wire op_sub   = running && opcode == OP_SUB;
    wire op_ldi   = running && opcode == OP_LDI;
    wire op_ldr   = running && opcode == OP_LDR;
    wire op_cget  = running && opcode == OP_CGET;
    wire op_ld    = running && opcode == OP_LD;
    wire op_fetch = running && opcode == OP_FETCH;

    assign read_a_addr = field_ra;
    assign read_b_addr = field_rb;
    assign read_c_addr = field_rc;

    assign alu_issue    = op_add || op_sub || op_ldi || op_ldr || op_cget;
    assign alu_subtract = opcode == OP_SUB;
    assign alu_wrap     = field_wrap;
    assign select       = field_ra[2:0];
    assign immediate    = instruction[23:0];

    always @(*) begin
        if (opcode == OP_LDI)
            alu_source = 2'd1;
        else if (opcode == OP_LDR)
            alu_source = 2'd2;
        else if (opcode == OP_CGET)
            alu_source = 2'd3;
        else
            alu_source = 2'd0;
    end

    assign mac_issue  = running && opcode == OP_MAC;
    assign mac_shift  = field_shift;
    assign mac_negate = field_negate;
    assign mac_wrap   = field_wrap;

    assign cordic_issue = running && (opcode == OP_CVEC || opcode == OP_CROT || opcode == OP_CDIV);

    always @(*) begin
        if (opcode == OP_CROT)
            cordic_mode = 2'd1;
        else if (opcode == OP_CDIV)
            cordic_mode = 2'd2;
        else
            cordic_mode = 2'd0;
    end

    assign load_issue  = op_ld;
    assign store_issue = running && opcode == OP_ST;
    assign keep_issue  = running && opcode == OP_STK;
    assign memory_word = (opcode == OP_LD) ? field_ra[2:0] : field_rd[2:0];
    assign tidx_issue  = running && opcode == OP_TIDX;
    assign stage_issue = running && opcode == OP_STAGE;

    // Gates of the MAC and the CORDIC
    // The MAC is clocked from an issue until its result has reached the last
    // stage, the CORDIC from an issue to its finishing cycle, 27 cycles on.
    // Both gate enables are set a cycle ahead from the instruction that the
    // fetch loads.
    localparam [4:0] CORDIC_CYCLES = 5'd26;

    wire [4:0] opcode_next = (start_channel || advance) ? rom_instruction[33:29] : opcode;
    wire       mac_next = run_next && opcode_next == OP_MAC;
    wire       cordic_next = run_next && (opcode_next == OP_CVEC || opcode_next == OP_CROT || opcode_next == OP_CDIV);
    always @(posedge fetch_clk) begin
        if (!rst_n) begin
            mac_issued    <= 1'b0;
            mac_active    <= 1'b0;
            cordic_left   <= 5'd0;
            cordic_active <= 1'b0;
        end else begin
            mac_issued    <= mac_issue;
            mac_active    <= run_next && (mac_next || mac_issue || mac_issued);
            if (cordic_issue)
                cordic_left <= CORDIC_CYCLES;
            else if (cordic_left != 5'd0)
                cordic_left <= cordic_left - 5'd1;
            cordic_active <= run_next && (cordic_next || cordic_issue || cordic_left > 5'd1);
        end
    end

    // Write-back pipelines: one cycle for the ALU, three for the MAC and loads
    wire       load_to_register = op_ld && field_rb != FIELD_GEN;
    reg  [2:0] long_valid;
    reg  [2:0] long_load;
    reg  [2:0] long_gen;
    reg  [4:0] long_addr  [0:2];
    reg  [2:0] long_field [0:2];

    always @(posedge seq_clk) begin
        if (!rst_n) begin
            regs_write    <= 1'b0;
            write_a_en    <= 1'b0;
            write_a_addr  <= 5'd0;
            long_valid    <= 3'd0;
            long_load     <= 3'd0;
            long_gen      <= 3'd0;
            long_addr[0]  <= 5'd0;
            long_addr[1]  <= 5'd0;
            long_addr[2]  <= 5'd0;
            long_field[0] <= 3'd0;
            long_field[1] <= 3'd0;
            long_field[2] <= 3'd0;
        end else begin
            regs_write    <= run_next && ((alu_issue && field_rd != R_ZERO) || long_valid[1]);
            write_a_en    <= alu_issue && field_rd != R_ZERO;
            write_a_addr  <= field_rd;
            long_valid    <= {long_valid[1:0], (mac_issue || load_to_register) && field_rd != R_ZERO};
            long_load     <= {long_load[1:0], op_ld};
            long_gen      <= {long_gen[1:0], op_ld && field_rb == FIELD_GEN};
            long_addr[0]  <= field_rd;
            long_addr[1]  <= long_addr[0];
            long_addr[2]  <= long_addr[1];
            long_field[0] <= field_rb[2:0];
            long_field[1] <= long_field[0];
            long_field[2] <= long_field[1];
        end
    end

    always @(*) begin
        write_b_en    = long_valid[2];
        write_b_addr  = long_addr[2];
        write_b_load  = long_load[2];
        write_b_field = long_field[2];
        gen_load      = long_gen[2];
    end

    // History and read-back requests
    always @(posedge seq_clk) begin
        if (!rst_n) begin
            hist_req      <= 1'b0;
            rb_req        <= 1'b0;
            want_record   <= 1'b0;
            want_readback <= 1'b0;
            have_record   <= 1'b0;
            have_readback <= 1'b0;
        end else begin
            hist_req <= op_fetch && field_rd[1];
            rb_req   <= op_fetch && field_rd[0];
            if (op_fetch) begin
                want_record   <= field_rd[1];
                want_readback <= field_rd[0];
                have_record   <= 1'b0;
                have_readback <= 1'b0;
            end else begin
                if (hist_rvalid && want_record)
                    have_record <= 1'b1;
                if (rb_rvalid && want_readback)
                    have_readback <= 1'b1;
            end
        end
    end

    // Staging, events and counters
    wire init_start = mode == MODE_OFF && start_channel;
    wire pass_start = mode == MODE_IDLE && start_channel;
    reg  pass_first;

    always @(posedge fetch_clk) begin
        if (!rst_n)
            pass_first <= 1'b0;
        else
            pass_first <= pass_start;
    end

    always @(posedge seq_clk) begin
        if (!rst_n) begin
            cw_valid       <= 1'b0;
            ev_update_done <= 1'b0;
            ev_overrun     <= 1'b0;
            constants_done <= 1'b0;
            elapsed        <= 16'd0;
        end else begin
            cw_valid       <= stage_issue;
            ev_update_done <= mode == MODE_PASS && channel_end && last_channel;
            ev_overrun     <= mode == MODE_PASS && dump_done;

            if (mode == MODE_INIT && channel_end && last_channel)
                constants_done <= 1'b1;

            // Time since the pass's dump_done
            // The gate is shut at the pass start, so the count is set in the
            // pass's first cycle to the value it must have in the second.
            if (pass_first)
                elapsed <= 16'd2;
            else if (elapsed != 16'hffff)
                elapsed <= elapsed + 16'd1;
        end
    end

    always @(posedge count_clk) begin
        if (!rst_n) begin
            update_cycles <= 16'd0;
            meas_count    <= 16'd0;
            pred_count    <= 16'd0;
        end else if (init_start) begin
            // Counters restart with the init pass
            update_cycles <= 16'd0;
            meas_count    <= 16'd0;
            pred_count    <= 16'd0;
        end else begin
            if (cw_valid && elapsed > update_cycles)
                update_cycles <= elapsed;
            if (channel_end && field_rd == END_MEAS)
                meas_count <= meas_count + 16'd1;
            if (channel_end && field_rd == END_PRED)
                pred_count <= pred_count + 16'd1;
        end
    end

endmodule
