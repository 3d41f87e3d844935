// ============================================================================
// srs_registers.sv
// APB register map, status, counters and commands
// ============================================================================

module srs_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        access_valid,
    input  logic [9:0]  access_address,
    input  logic        access_write,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic [31:0] access_rdata,
    output logic        access_error,

    input  logic [3:0]  frame_error,
    input  logic [3:0]  symbol_drop,
    input  logic        config_error,
    input  logic        occasion_error,
    input  logic        queue_drop,
    input  logic        symbol_start,
    input  logic        init_done,

    output logic [3:0]  filter_shift,
    output logic [4:0]  power_shift,
    output logic [5:0]  age_limit,
    output logic [7:0]  age_tick,
    output logic [25:0] power_floor,
    output logic [7:0]  leak_threshold,

    output logic        config_request,
    output logic        config_write,
    output logic [6:0]  config_word,
    output logic [63:0] config_wdata,
    input  logic        config_done,
    input  logic [63:0] config_rdata,

    output logic        table_request,
    output logic        table_write,
    output logic [7:0]  table_address,
    output logic [31:0] table_wdata,
    input  logic        table_ack,
    input  logic [31:0] table_rdata
);

    // ------------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------------

    localparam logic [9:0] ADDRESS_ID             = 10'h000;
    localparam logic [9:0] ADDRESS_STATUS         = 10'h001;
    localparam logic [9:0] ADDRESS_FILTER         = 10'h002;
    localparam logic [9:0] ADDRESS_AGE_TICK       = 10'h003;
    localparam logic [9:0] ADDRESS_POWER_FLOOR    = 10'h004;
    localparam logic [9:0] ADDRESS_LEAK_THRESHOLD = 10'h005;
    localparam logic [9:0] ADDRESS_CFG_WDATA_LO   = 10'h008;
    localparam logic [9:0] ADDRESS_CFG_WDATA_HI   = 10'h009;
    localparam logic [9:0] ADDRESS_CFG_CMD        = 10'h00A;
    localparam logic [9:0] ADDRESS_CFG_RDATA_LO   = 10'h00B;
    localparam logic [9:0] ADDRESS_CFG_RDATA_HI   = 10'h00C;
    localparam logic [9:0] ADDRESS_LEAK_WDATA     = 10'h010;
    localparam logic [9:0] ADDRESS_LEAK_CMD       = 10'h011;
    localparam logic [9:0] ADDRESS_LEAK_RDATA     = 10'h012;

    // Counter i sits at word 0x20 + i, in the order of counter_event below
    localparam logic [5:0] COUNTER_BLOCK = 6'h02;
    localparam int         COUNTERS      = 12;

    localparam logic [31:0] IDENTIFICATION = 32'h5352_5301;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic                write;
    logic                read;
    logic                counter_selected;
    logic                mapped;
    logic                write_cfg_cmd;
    logic                write_leak_cmd;
    logic                immediate;
    logic [COUNTERS-1:0] counter_hit;
    logic [COUNTERS-1:0] counter_clear;
    logic [COUNTERS-1:0] counter_event;

    assign write = access_valid && access_write;
    assign read  = access_valid && !access_write;

    assign counter_selected = access_address[9:4] == COUNTER_BLOCK && access_address[3:2] != 2'b11;

    always_comb begin
        case (access_address)
            ADDRESS_ID,
            ADDRESS_STATUS,
            ADDRESS_FILTER,
            ADDRESS_AGE_TICK,
            ADDRESS_POWER_FLOOR,
            ADDRESS_LEAK_THRESHOLD,
            ADDRESS_CFG_WDATA_LO,
            ADDRESS_CFG_WDATA_HI,
            ADDRESS_CFG_CMD,
            ADDRESS_CFG_RDATA_LO,
            ADDRESS_CFG_RDATA_HI,
            ADDRESS_LEAK_WDATA,
            ADDRESS_LEAK_CMD,
            ADDRESS_LEAK_RDATA: mapped = 1'b1;
            default:            mapped = counter_selected;
        endcase
    end

    assign write_cfg_cmd  = write && access_address == ADDRESS_CFG_CMD;
    assign write_leak_cmd = write && access_address == ADDRESS_LEAK_CMD;

    // Commands answer when their memory access is done
    assign immediate = access_valid && !write_cfg_cmd && !write_leak_cmd;

    // ------------------------------------------------------------------------
    // Tracker settings
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filter_shift   <= 4'd3;
            power_shift    <= 5'd4;
            age_limit      <= 6'd63;
            age_tick       <= 8'd0;
            power_floor    <= 26'd0;
            leak_threshold <= 8'hFF;
        end else if (write) begin
            if (access_address == ADDRESS_FILTER) begin
                filter_shift <= access_wdata[3:0];
                power_shift  <= access_wdata[12:8];
                age_limit    <= access_wdata[21:16];
            end
            if (access_address == ADDRESS_AGE_TICK) begin
                age_tick <= access_wdata[7:0];
            end
            if (access_address == ADDRESS_POWER_FLOOR) begin
                power_floor <= access_wdata[25:0];
            end
            if (access_address == ADDRESS_LEAK_THRESHOLD) begin
                leak_threshold <= access_wdata[7:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    logic [7:0] status;
    logic [7:0] status_event;
    logic [7:0] status_clear;

    assign status_event = {|symbol_drop, queue_drop, occasion_error, config_error, frame_error};
    assign status_clear = (write && access_address == ADDRESS_STATUS) ? access_wdata[7:0] : 8'd0;

    // An event in the cycle of the clearing write keeps its bit set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status <= 8'd0;
        end else begin
            status <= (status & ~status_clear) | status_event;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [15:0] counter [COUNTERS];

    assign counter_event = {symbol_start, queue_drop, occasion_error, config_error, symbol_drop, frame_error};

    always_comb begin
        for (int i = 0; i < COUNTERS; i++) begin
            counter_hit[i]   = counter_selected && access_address[3:0] == 4'(i);
            counter_clear[i] = write && counter_hit[i];
        end
    end

    // A clear in the cycle of an event leaves the count at one
    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (!rst_n) begin
                counter[i] <= 16'd0;
            end else if (counter_clear[i]) begin
                counter[i] <= {15'd0, counter_event[i]};
            end else if (counter_event[i] && counter[i] != 16'hFFFF) begin
                counter[i] <= counter[i] + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration memory command
    // ------------------------------------------------------------------------

    logic        cfg_wdata_lo_clk;
    logic        cfg_wdata_hi_clk;
    logic [31:0] cfg_wdata_lo;
    logic [31:0] cfg_wdata_hi;
    logic        cfg_rdata_clk;
    logic        cfg_read_done;
    logic [63:0] cfg_rdata;

    assign cfg_read_done = config_request && config_done && !config_write;

    srs_clock_gate u_cfg_wdata_lo_gate (
        .clk       (clk),
        .enable    (!rst_n || (write && access_address == ADDRESS_CFG_WDATA_LO)),
        .scan_en   (scan_en),
        .gated_clk (cfg_wdata_lo_clk)
    );

    srs_clock_gate u_cfg_wdata_hi_gate (
        .clk       (clk),
        .enable    (!rst_n || (write && access_address == ADDRESS_CFG_WDATA_HI)),
        .scan_en   (scan_en),
        .gated_clk (cfg_wdata_hi_clk)
    );

    srs_clock_gate u_cfg_rdata_gate (
        .clk       (clk),
        .enable    (!rst_n || cfg_read_done),
        .scan_en   (scan_en),
        .gated_clk (cfg_rdata_clk)
    );

    always_ff @(posedge cfg_wdata_lo_clk) begin
        if (!rst_n) begin
            cfg_wdata_lo <= 32'd0;
        end else begin
            cfg_wdata_lo <= access_wdata;
        end
    end

    always_ff @(posedge cfg_wdata_hi_clk) begin
        if (!rst_n) begin
            cfg_wdata_hi <= 32'd0;
        end else begin
            cfg_wdata_hi <= access_wdata;
        end
    end

    assign config_wdata = {cfg_wdata_hi, cfg_wdata_lo};

    always_ff @(posedge cfg_rdata_clk) begin
        if (!rst_n) begin
            cfg_rdata <= 64'd0;
        end else begin
            cfg_rdata <= config_rdata;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_request <= 1'b0;
        end else if (write_cfg_cmd) begin
            config_request <= 1'b1;
        end else if (config_done) begin
            config_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (write_cfg_cmd) begin
            config_write <= access_wdata[31];
            config_word  <= access_wdata[6:0];
        end
    end

    // ------------------------------------------------------------------------
    // Leakage table command
    // ------------------------------------------------------------------------

    logic        leak_wdata_clk;
    logic        leak_rdata_clk;
    logic        table_busy;
    logic        leak_read_done;
    logic [31:0] leak_rdata;

    assign leak_read_done = table_busy && table_ack && !table_write;

    srs_clock_gate u_leak_wdata_gate (
        .clk       (clk),
        .enable    (!rst_n || (write && access_address == ADDRESS_LEAK_WDATA)),
        .scan_en   (scan_en),
        .gated_clk (leak_wdata_clk)
    );

    srs_clock_gate u_leak_rdata_gate (
        .clk       (clk),
        .enable    (!rst_n || leak_read_done),
        .scan_en   (scan_en),
        .gated_clk (leak_rdata_clk)
    );

    always_ff @(posedge leak_wdata_clk) begin
        if (!rst_n) begin
            table_wdata <= 32'd0;
        end else begin
            table_wdata <= access_wdata;
        end
    end

    always_ff @(posedge leak_rdata_clk) begin
        if (!rst_n) begin
            leak_rdata <= 32'd0;
        end else begin
            leak_rdata <= table_rdata;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_request <= 1'b0;
            table_busy    <= 1'b0;
        end else begin
            table_request <= write_leak_cmd;
            if (write_leak_cmd) begin
                table_busy <= 1'b1;
            end else if (table_ack) begin
                table_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_leak_cmd) begin
            table_write   <= access_wdata[31];
            table_address <= access_wdata[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Read data and completion
    // ------------------------------------------------------------------------

    localparam int READ_ID             = 0;
    localparam int READ_STATUS         = 1;
    localparam int READ_FILTER         = 2;
    localparam int READ_AGE_TICK       = 3;
    localparam int READ_POWER_FLOOR    = 4;
    localparam int READ_LEAK_THRESHOLD = 5;
    localparam int READ_CFG_WDATA_LO   = 6;
    localparam int READ_CFG_WDATA_HI   = 7;
    localparam int READ_CFG_RDATA_LO   = 8;
    localparam int READ_CFG_RDATA_HI   = 9;
    localparam int READ_LEAK_WDATA     = 10;
    localparam int READ_LEAK_RDATA     = 11;
    localparam int READ_SOURCES        = 12;

    logic [READ_SOURCES-1:0] source_hit;
    logic [READ_SOURCES-1:0] source_select;
    logic [COUNTERS-1:0]     counter_select;
    logic                    immediate_done;
    logic [31:0]             read_data;

    always_comb begin
        source_hit = '0;
        case (access_address)
            ADDRESS_ID:             source_hit[READ_ID]             = 1'b1;
            ADDRESS_STATUS:         source_hit[READ_STATUS]         = 1'b1;
            ADDRESS_FILTER:         source_hit[READ_FILTER]         = 1'b1;
            ADDRESS_AGE_TICK:       source_hit[READ_AGE_TICK]       = 1'b1;
            ADDRESS_POWER_FLOOR:    source_hit[READ_POWER_FLOOR]    = 1'b1;
            ADDRESS_LEAK_THRESHOLD: source_hit[READ_LEAK_THRESHOLD] = 1'b1;
            ADDRESS_CFG_WDATA_LO:   source_hit[READ_CFG_WDATA_LO]   = 1'b1;
            ADDRESS_CFG_WDATA_HI:   source_hit[READ_CFG_WDATA_HI]   = 1'b1;
            ADDRESS_CFG_RDATA_LO:   source_hit[READ_CFG_RDATA_LO]   = 1'b1;
            ADDRESS_CFG_RDATA_HI:   source_hit[READ_CFG_RDATA_HI]   = 1'b1;
            ADDRESS_LEAK_WDATA:     source_hit[READ_LEAK_WDATA]     = 1'b1;
            ADDRESS_LEAK_RDATA:     source_hit[READ_LEAK_RDATA]     = 1'b1;
            default:                source_hit                      = '0;
        endcase
    end

    // The decoded read select is registered ahead of the data mux, because
    // decode and mux together missed setup in the routed engine. Immediate
    // accesses complete one cycle later to match, and the sampled registers
    // are read one cycle later than their access.
    always_ff @(posedge clk) begin
        source_select  <= read ? source_hit : '0;
        counter_select <= read ? counter_hit : '0;
    end

    always_comb begin
        read_data = ({32{source_select[READ_ID]}}             & IDENTIFICATION)
                  | ({32{source_select[READ_STATUS]}}         & {23'd0, init_done, status})
                  | ({32{source_select[READ_FILTER]}}         & {10'd0, age_limit, 3'd0, power_shift, 4'd0, filter_shift})
                  | ({32{source_select[READ_AGE_TICK]}}       & {24'd0, age_tick})
                  | ({32{source_select[READ_POWER_FLOOR]}}    & {6'd0, power_floor})
                  | ({32{source_select[READ_LEAK_THRESHOLD]}} & {24'd0, leak_threshold})
                  | ({32{source_select[READ_CFG_WDATA_LO]}}   & cfg_wdata_lo)
                  | ({32{source_select[READ_CFG_WDATA_HI]}}   & cfg_wdata_hi)
                  | ({32{source_select[READ_CFG_RDATA_LO]}}   & cfg_rdata[31:0])
                  | ({32{source_select[READ_CFG_RDATA_HI]}}   & cfg_rdata[63:32])
                  | ({32{source_select[READ_LEAK_WDATA]}}     & table_wdata)
                  | ({32{source_select[READ_LEAK_RDATA]}}     & leak_rdata);
        for (int i = 0; i < COUNTERS; i++) begin
            read_data = read_data | {16'd0, {16{counter_select[i]}} & counter[i]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            immediate_done <= 1'b0;
            access_done    <= 1'b0;
        end else begin
            immediate_done <= immediate;
            access_done    <= immediate_done || (config_request && config_done) || (table_busy && table_ack);
        end
    end

    always_ff @(posedge clk) begin
        access_rdata <= read_data;
        access_error <= !mapped;
    end

endmodule
