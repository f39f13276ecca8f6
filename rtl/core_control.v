// Core-side registers, shadows, status, sticky errors and the ring and TAP handshakes.
module core_control (
    input             clk,
    input             rst_n,               // datapath reset, includes the core soft reset
    input             rst_por_n,           // rst_n only

    // RING ACCESS
    input             ring_req,            // ring domain
    input             ring_write,          // ring domain, held
    input       [6:0] ring_address,        // ring domain, held
    input      [15:0] ring_wdata,          // ring domain, held
    output reg        ring_ack,
    output reg [15:0] ring_rdata,
    input             refuse_req,          // ring domain
    output reg        refuse_ack,

    // TAP
    input             mbist_req,           // TCK domain
    output reg        mbist_ack,
    output reg        status_req,
    output reg [18:0] mbist_status,
    input             status_ack,          // TCK domain

    // UNIT STATUS
    input             solver_busy,
    input             solver_steering,     // the running sweep reads the steering vectors
    input             solver_fallback,
    input      [15:0] perf_bin_cycles,
    input      [15:0] perf_sweep_cycles,
    input             update_busy,
    input             coherence_busy,
    input             init_busy,
    input             frame_start,
    input             frame_end,
    input             locked,
    input             err_early,
    input             err_cut,
    input             err_long,
    input             err_late,
    input             err_lost,
    input             rx_overflow,
    input             mbist_done,
    input      [13:0] mbist_fail_map,

    // MEMORY AND FRAME CONTROL
    output reg        mbist_start,
    output reg        init_start,
    output reg        accept_enable,

    // STEERING WRITE PORT
    output reg        sw_req,
    output reg  [8:0] sw_addr,
    output reg  [1:0] sw_macro,
    output reg [31:0] sw_data,
    input             sw_gnt,

    // CONFIGURATION
    output reg        cfg_enable,
    output reg        cfg_steer_valid,
    output reg  [3:0] cfg_alpha_y_shift,
    output reg  [3:0] cfg_alpha_n_shift,
    output reg  [3:0] cfg_load_rel_shift,
    output reg [15:0] cfg_load_abs,
    output reg [15:0] cfg_dhrd_floor,
    output reg [14:0] cfg_gain_min,
    output reg [15:0] cfg_gate_threshold,

    // PINS
    output reg        status_ready,
    output reg        status_error
);

    // RESET VALUES
    localparam [3:0] RESET_ALPHA_Y_SHIFT = 4'd4;
    localparam [3:0] RESET_ALPHA_N_SHIFT = 4'd6;
    localparam [3:0] RESET_LOAD_REL_SHIFT = 4'd6;
    localparam [15:0] RESET_LOAD_ABS = 16'h0100;
    localparam [15:0] RESET_DHRD_FLOOR = 16'h0010;
    localparam [14:0] RESET_GAIN_MIN = 15'h1000;
    localparam [15:0] RESET_GATE_THRESHOLD = 16'h8000;

    // ADDRESSES
    localparam [6:0] ADDR_CONTROL = 7'h10;
    localparam [6:0] ADDR_STATUS = 7'h11;
    localparam [6:0] ADDR_ERRORS = 7'h12;
    localparam [6:0] ADDR_FALLBACK_COUNT = 7'h13;
    localparam [6:0] ADDR_SOLVER_BIN_MAX = 7'h14;
    localparam [6:0] ADDR_SOLVER_SWEEP_MAX = 7'h15;
    localparam [6:0] ADDR_FRAME_COUNT = 7'h16;
    localparam [6:0] ADDR_ALPHA_Y_SHIFT = 7'h20;
    localparam [6:0] ADDR_ALPHA_N_SHIFT = 7'h21;
    localparam [6:0] ADDR_LOAD_REL_SHIFT = 7'h22;
    localparam [6:0] ADDR_LOAD_ABS = 7'h23;
    localparam [6:0] ADDR_DHRD_FLOOR = 7'h24;
    localparam [6:0] ADDR_GAIN_MIN = 7'h25;
    localparam [6:0] ADDR_GATE_THRESHOLD = 7'h26;
    localparam [6:0] ADDR_STEER_ADDR = 7'h30;
    localparam [6:0] ADDR_STEER_DATA_LO = 7'h31;
    localparam [6:0] ADDR_STEER_DATA_HI = 7'h32;

    // SYNCHRONIZERS
    wire ring_req_sync;
    wire refuse_req_sync;
    wire mbist_req_sync;
    wire status_ack_sync;

    sync_cell ring_req_sync_cell (
        .clk   (clk),
        .rst_n (rst_por_n),
        .d     (ring_req),
        .q     (ring_req_sync)
    );

    sync_cell refuse_req_sync_cell (
        .clk   (clk),
        .rst_n (rst_por_n),
        .d     (refuse_req),
        .q     (refuse_req_sync)
    );

    sync_cell mbist_req_sync_cell (
        .clk   (clk),
        .rst_n (rst_por_n),
        .d     (mbist_req),
        .q     (mbist_req_sync)
    );

    sync_cell status_ack_sync_cell (
        .clk   (clk),
        .rst_n (rst_por_n),
        .d     (status_ack),
        .q     (status_ack_sync)
    );

    // DATAPATH RESET STATE
    reg datapath_running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            datapath_running <= 1'b0;
        end else begin
            datapath_running <= 1'b1;
        end
    end

    // RING CAPTURE
    reg        ring_active;
    reg        access_write;
    reg  [6:0] access_address;
    reg [15:0] access_data;

    wire ring_pending = (ring_req_sync != ring_ack) & ~ring_active;

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            access_write <= 1'b0;
            access_address <= 7'd0;
            access_data <= 16'd0;
        end else if (ring_pending) begin
            access_write <= ring_write;
            access_address <= ring_address;
            access_data <= ring_wdata;
        end
    end

    // RING EXECUTE
    reg mbist_active;               // kept through the core soft reset

    wire steer_write = ring_active & access_write & (access_address == ADDR_STEER_DATA_HI);
    wire steer_issue = steer_write & ~sw_req & ~mbist_active;
    wire steer_drop = steer_write & ~sw_req & mbist_active;
    wire steer_granted = sw_req & sw_gnt;
    wire ring_done = ring_active & (~steer_write | steer_drop | steer_granted);
    wire register_write = ring_done & access_write;

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            ring_active <= 1'b0;
        end else if (ring_pending) begin
            ring_active <= 1'b1;
        end else if (ring_done) begin
            ring_active <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            ring_ack <= 1'b0;
        end else if (ring_done) begin
            ring_ack <= ~ring_ack;
        end
    end

    // STAGING REGISTERS
    reg        enable_staging;
    reg        steer_valid_staging;
    reg  [3:0] alpha_y_staging;
    reg  [3:0] alpha_n_staging;
    reg  [3:0] load_rel_staging;
    reg [15:0] load_abs_staging;
    reg [15:0] dhrd_floor_staging;
    reg [14:0] gain_min_staging;
    reg [15:0] gate_threshold_staging;

    wire mbist_accept;
    wire control_write = register_write & (access_address == ADDR_CONTROL);
    wire error_clear = control_write & access_data[2];

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            enable_staging <= 1'b0;
        end else if (control_write) begin
            enable_staging <= access_data[0];
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            steer_valid_staging <= 1'b0;
        end else if (mbist_accept | mbist_active) begin
            steer_valid_staging <= 1'b0;
        end else if (control_write) begin
            steer_valid_staging <= access_data[1];
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            alpha_y_staging <= RESET_ALPHA_Y_SHIFT;
            alpha_n_staging <= RESET_ALPHA_N_SHIFT;
            load_rel_staging <= RESET_LOAD_REL_SHIFT;
            load_abs_staging <= RESET_LOAD_ABS;
            dhrd_floor_staging <= RESET_DHRD_FLOOR;
            gain_min_staging <= RESET_GAIN_MIN;
            gate_threshold_staging <= RESET_GATE_THRESHOLD;
        end else if (register_write) begin
            case (access_address)
                ADDR_ALPHA_Y_SHIFT: alpha_y_staging <= access_data[3:0];
                ADDR_ALPHA_N_SHIFT: alpha_n_staging <= access_data[3:0];
                ADDR_LOAD_REL_SHIFT: load_rel_staging <= access_data[3:0];
                ADDR_LOAD_ABS: load_abs_staging <= access_data;
                ADDR_DHRD_FLOOR: dhrd_floor_staging <= access_data;
                ADDR_GAIN_MIN: gain_min_staging <= access_data[14:0];
                ADDR_GATE_THRESHOLD: gate_threshold_staging <= access_data;
                default: ;
            endcase
        end
    end

    // STEERING WINDOW
    // sw_addr, sw_macro and sw_data double as STEER_ADDR and the data
    // registers. The ring can't write them while sw_req is high, because the
    // acknowledge of the STEER_DATA_HI write waits for the grant.
    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            sw_addr <= 9'd0;
            sw_macro <= 2'd0;
        end else if (register_write & (access_address == ADDR_STEER_ADDR)) begin
            sw_addr <= access_data[8:0];
            sw_macro <= access_data[10:9];
        end else if (steer_granted) begin
            sw_addr <= sw_addr + 9'd1;
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            sw_data <= 32'd0;
        end else if (register_write & (access_address == ADDR_STEER_DATA_LO)) begin
            sw_data[15:0] <= access_data;
        end else if (steer_write & ~sw_req) begin
            sw_data[31:16] <= access_data;
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            sw_req <= 1'b0;
        end else if (steer_issue) begin
            sw_req <= 1'b1;
        end else if (steer_granted) begin
            sw_req <= 1'b0;
        end
    end

    // FRAME STATE
    reg frame_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
        end else if (frame_start) begin
            frame_active <= 1'b1;
        end else if (frame_end) begin
            frame_active <= 1'b0;
        end
    end

    // SHADOWS
    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            cfg_enable <= 1'b0;
        end else if (frame_start) begin
            cfg_enable <= enable_staging;
        end else if (~enable_staging & ~frame_active) begin
            cfg_enable <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            cfg_steer_valid <= 1'b0;
        end else if (mbist_accept) begin
            cfg_steer_valid <= 1'b0;
        end else if (frame_start) begin
            cfg_steer_valid <= steer_valid_staging;
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            cfg_alpha_y_shift <= RESET_ALPHA_Y_SHIFT;
            cfg_alpha_n_shift <= RESET_ALPHA_N_SHIFT;
            cfg_load_rel_shift <= RESET_LOAD_REL_SHIFT;
            cfg_load_abs <= RESET_LOAD_ABS;
            cfg_dhrd_floor <= RESET_DHRD_FLOOR;
            cfg_gain_min <= RESET_GAIN_MIN;
            cfg_gate_threshold <= RESET_GATE_THRESHOLD;
        end else if (frame_start) begin
            cfg_alpha_y_shift <= alpha_y_staging;
            cfg_alpha_n_shift <= alpha_n_staging;
            cfg_load_rel_shift <= load_rel_staging;
            cfg_load_abs <= load_abs_staging;
            cfg_dhrd_floor <= dhrd_floor_staging;
            cfg_gain_min <= gain_min_staging;
            cfg_gate_threshold <= gate_threshold_staging;
        end
    end

    // MEMORY INITIALIZATION
    // memory_init starts itself after reset, so init_start follows MBIST only.
    reg init_complete;
    reg result_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_start <= 1'b0;
        end else begin
            init_start <= result_pending;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_complete <= 1'b0;
        end else if (init_start | mbist_accept) begin
            init_complete <= 1'b0;
        end else if (~init_busy & datapath_running & ~mbist_active) begin
            init_complete <= 1'b1;
        end
    end

    // MBIST REQUEST
    // The core soft reset asserts asynchronously and reaches the units through
    // different branches of its tree. Registers kept through it therefore read
    // the datapath only through a flop whose reset value blocks them:
    // core_quiet here, result_pending and the controller's done flag below.
    reg core_quiet;

    wire mbist_pending = mbist_req_sync != mbist_ack;
    wire core_idle = ~solver_busy & ~update_busy & ~coherence_busy & ~init_busy & ~init_start;
    wire steering_idle = ~sw_req & ~steer_write;
    wire mbist_allowed = core_quiet & core_idle & ~enable_staging & ~cfg_enable & ~mbist_active & steering_idle;

    assign mbist_accept = mbist_pending & mbist_allowed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_quiet <= 1'b0;
        end else begin
            core_quiet <= datapath_running & core_idle & ~result_pending;
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            mbist_ack <= 1'b0;
        end else if (mbist_pending) begin
            mbist_ack <= ~mbist_ack;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_start <= 1'b0;
        end else begin
            mbist_start <= mbist_accept;
        end
    end

    // A run ends when the controller's done flag rises, which a reset can
    // only clear. It is recorded a cycle later, and only if result_pending
    // has not been cleared by a reset in between, so an aborted run never
    // records a fail map that the reset was clearing.
    reg        mbist_done_last;
    reg [13:0] result_map;
    wire run_end = mbist_active & mbist_done & ~mbist_done_last;

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            mbist_done_last <= 1'b0;
            result_map <= 14'd0;
        end else begin
            mbist_done_last <= mbist_done;
            if (run_end) begin
                result_map <= mbist_fail_map;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_pending <= 1'b0;
        end else begin
            result_pending <= run_end;
        end
    end

    // An abort is seen at the first edge inside the core soft reset.
    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            mbist_active <= 1'b0;
        end else if (~datapath_running) begin
            mbist_active <= 1'b0;
        end else if (mbist_accept) begin
            mbist_active <= 1'b1;
        end else if (result_pending) begin
            mbist_active <= 1'b0;
        end
    end

    // MBIST RESULTS
    reg        mbist_finished;
    reg        mbist_refused;
    reg [13:0] fail_map;

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            mbist_finished <= 1'b0;
            fail_map <= 14'd0;
        end else if (mbist_accept) begin
            mbist_finished <= 1'b0;
            fail_map <= 14'd0;
        end else if (result_pending) begin
            mbist_finished <= 1'b1;
            fail_map <= result_map;
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            mbist_refused <= 1'b0;
        end else if (mbist_pending) begin
            mbist_refused <= ~mbist_allowed;
        end
    end

    // MBIST STATUS TO THE TAP
    // A new value is sent only when the previous one has been acknowledged.
    // The core soft reset holds the request and its data as they are, so a
    // transfer in flight finishes and none is repeated.
    wire mbist_failed = mbist_finished & (|fail_map);
    wire mbist_passed = mbist_finished & ~(|fail_map);
    wire [18:0] status_value = {fail_map, mbist_refused, mbist_failed, mbist_passed, mbist_finished, mbist_active};
    wire status_send = datapath_running & (status_req == status_ack_sync) & (status_value != mbist_status);

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            status_req <= 1'b0;
            mbist_status <= 19'd0;
        end else if (status_send) begin
            status_req <= ~status_req;
            mbist_status <= status_value;
        end
    end

    // STICKY ERRORS
    wire refuse_pending = refuse_req_sync != refuse_ack;
    wire mbist_fail_event = result_pending & (|result_map);
    wire access_refused = refuse_pending | steer_drop;
    wire [7:0] error_events = {access_refused, mbist_fail_event, err_lost, err_late, err_long, err_cut, err_early, rx_overflow};
    reg  [7:0] errors;

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            refuse_ack <= 1'b0;
        end else if (refuse_pending) begin
            refuse_ack <= ~refuse_ack;
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            errors <= 8'd0;
        end else if (error_clear) begin
            errors <= error_events;
        end else begin
            errors <= errors | error_events;
        end
    end

    // COUNTERS
    reg [15:0] fallback_count;
    reg [15:0] frame_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
        end else if (frame_start) begin
            frame_count <= frame_count + 16'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fallback_count <= 16'd0;
        end else if (solver_fallback & (fallback_count != 16'hFFFF)) begin
            fallback_count <= fallback_count + 16'd1;
        end
    end

    // FRAME ACCEPT AND PINS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_enable <= 1'b0;
            status_ready <= 1'b0;
        end else begin
            accept_enable <= enable_staging & init_complete & ~mbist_active;
            status_ready <= init_complete & cfg_steer_valid & cfg_enable & locked;
        end
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            status_error <= 1'b0;
        end else begin
            status_error <= |errors;
        end
    end

    // READ DATA
    reg [15:0] read_value;

    always @(*) begin
        case (access_address)
            ADDR_CONTROL: read_value = {14'd0, steer_valid_staging, enable_staging};
            ADDR_STATUS: read_value = {7'd0, solver_steering, mbist_active, frame_active, cfg_steer_valid, cfg_enable, locked, init_complete, status_error, status_ready};
            ADDR_ERRORS: read_value = {8'd0, errors};
            ADDR_FALLBACK_COUNT: read_value = fallback_count;
            ADDR_SOLVER_BIN_MAX: read_value = perf_bin_cycles;
            ADDR_SOLVER_SWEEP_MAX: read_value = perf_sweep_cycles;
            ADDR_FRAME_COUNT: read_value = frame_count;
            ADDR_ALPHA_Y_SHIFT: read_value = {12'd0, alpha_y_staging};
            ADDR_ALPHA_N_SHIFT: read_value = {12'd0, alpha_n_staging};
            ADDR_LOAD_REL_SHIFT: read_value = {12'd0, load_rel_staging};
            ADDR_LOAD_ABS: read_value = load_abs_staging;
            ADDR_DHRD_FLOOR: read_value = dhrd_floor_staging;
            ADDR_GAIN_MIN: read_value = {1'b0, gain_min_staging};
            ADDR_GATE_THRESHOLD: read_value = gate_threshold_staging;
            ADDR_STEER_ADDR: read_value = {5'd0, sw_macro, sw_addr};
            ADDR_STEER_DATA_LO: read_value = sw_data[15:0];
            ADDR_STEER_DATA_HI: read_value = sw_data[31:16];
            default: read_value = 16'd0;
        endcase
    end

    always @(posedge clk or negedge rst_por_n) begin
        if (!rst_por_n) begin
            ring_rdata <= 16'd0;
        end else if (ring_done & ~access_write) begin
            ring_rdata <= read_value;
        end
    end

endmodule
