// ============================================================================
// srs_tb_pkg.sv
// Testbench vector codes and register addresses
// ============================================================================

`timescale 1ns/1ps

package srs_tb_pkg;

    // ------------------------------------------------------------------------
    // Vector memory sizes
    // ------------------------------------------------------------------------

    localparam int PROGRAM_WORDS = 4096;
    localparam int SOURCE_WORDS = 1024;
    localparam int REPORT_WORDS = 8192;
    localparam int BEATS_PER_SYMBOL = 396;
    localparam int WAVES = 256;
    localparam int WAVE_WORDS = WAVES * BEATS_PER_SYMBOL;
    localparam int RES_PER_SYMBOL = 792;

    // ------------------------------------------------------------------------
    // Program operations
    // ------------------------------------------------------------------------

    localparam logic [7:0] OP_END          = 8'h00;
    localparam logic [7:0] OP_WATCHDOG     = 8'h01;
    localparam logic [7:0] OP_APB          = 8'h02;
    localparam logic [7:0] OP_APB_WAIT     = 8'h03;
    localparam logic [7:0] OP_POLL         = 8'h04;
    localparam logic [7:0] OP_STEP         = 8'h05;
    localparam logic [7:0] OP_GO           = 8'h10;
    localparam logic [7:0] OP_WAIT_REPORTS = 8'h11;
    localparam logic [7:0] OP_WAIT_CYCLES  = 8'h12;
    localparam logic [7:0] OP_WAIT_PS      = 8'h13;
    localparam logic [7:0] OP_WAIT_BEATS   = 8'h14;
    localparam logic [7:0] OP_PCLK         = 8'h15;
    localparam logic [7:0] OP_REPORT_READY = 8'h20;
    localparam logic [7:0] OP_RSP_READY    = 8'h21;
    localparam logic [7:0] OP_QUERY        = 8'h30;
    localparam logic [7:0] OP_WAIT_QUERY   = 8'h31;
    localparam logic [7:0] OP_CORE_RESET   = 8'h40;
    localparam logic [7:0] OP_APB_RESET    = 8'h41;
    localparam logic [7:0] OP_CUT          = 8'h42;
    localparam logic [7:0] OP_CUT_END      = 8'h43;
    localparam logic [7:0] OP_FIGURE       = 8'h50;
    localparam logic [7:0] OP_QUEUE_DROPS  = 8'h51;

    // APB operation flags
    localparam int APB_WRITE      = 0;
    localparam int APB_ERROR      = 1;
    localparam int APB_EITHER     = 2;
    localparam int APB_CHECK      = 3;
    localparam int APB_COND       = 4;
    localparam int APB_ONEOF      = 5;
    localparam int APB_BACKGROUND = 6;
    localparam int APB_SAME       = 7;

    // Core reset flags
    localparam int RESET_ASSERT_ONLY  = 0;
    localparam int RESET_RELEASE_ONLY = 1;

    // Cut flags
    localparam int CUT_AT_READY = 0;

    // Query flags
    localparam int QUERY_NOWAIT     = 0;
    localparam int QUERY_HOLD       = 1;
    localparam int QUERY_REFERENCE  = 2;
    localparam int QUERY_NO_PASS    = 3;
    localparam int QUERY_AFTER_PASS = 4;

    // Ready policies
    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LOW    = 2;

    // ------------------------------------------------------------------------
    // Source records and expected reports
    // ------------------------------------------------------------------------

    localparam logic [1:0] RECORD_SYMBOL  = 2'd0;
    localparam logic [1:0] RECORD_PAUSE   = 2'd1;
    localparam logic [1:0] RECORD_SEGMENT = 2'd2;
    localparam logic [1:0] RECORD_END     = 2'd3;

    localparam logic [15:0] SILENT_WAVE = 16'hFFFF;

    localparam int REPORT_LAST      = 0;
    localparam int REPORT_DROPPABLE = 1;
    localparam int REPORT_END       = 7;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    localparam logic [11:0] STATUS           = 12'h004;
    localparam logic [11:0] QUEUE_DROP_COUNT = 12'h0A8;
    localparam int          STATUS_INIT_DONE = 8;

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam longint QUERY_LATENCY      = 4200;
    localparam int     APB_TIMEOUT        = 400;
    localparam int     RESET_SETTLE       = 10;
    localparam int     FIRST_BEAT_GAP     = 9;
    localparam int     CLEAR_CYCLES       = 128;
    localparam int     AGE_PASS_WORDS     = 1024;
    localparam int     READS_PER_USER     = 16;
    localparam int     UPDATES_PER_SYMBOL = 32;

endpackage
