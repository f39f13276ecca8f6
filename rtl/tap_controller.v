// IEEE 1149.1 test access port with BYPASS, IDCODE and the MBIST registers.
module tap_controller (
    input             tck,
    input             rst_n,
    input             tms,
    input             tdi,
    output reg        tdo,
    output reg        tdo_enable,
    output reg        mbist_req,
    input             mbist_ack,        // core domain
    input             status_req,       // core domain
    input      [18:0] mbist_status,     // core domain, held
    output reg        status_ack
);

    localparam [31:0] IDCODE_VALUE = 32'h1BF010FF;

    localparam [3:0] IR_IDCODE = 4'b0001;
    localparam [3:0] IR_MBIST_CTRL = 4'b1000;
    localparam [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam [3:0] IR_CAPTURE = 4'b0001;

    // TAP STATES
    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE = 4'hC;
    localparam [3:0] SELECT_DR = 4'h7;
    localparam [3:0] CAPTURE_DR = 4'h6;
    localparam [3:0] SHIFT_DR = 4'h2;
    localparam [3:0] EXIT1_DR = 4'h1;
    localparam [3:0] PAUSE_DR = 4'h3;
    localparam [3:0] EXIT2_DR = 4'h0;
    localparam [3:0] UPDATE_DR = 4'h5;
    localparam [3:0] SELECT_IR = 4'h4;
    localparam [3:0] CAPTURE_IR = 4'hE;
    localparam [3:0] SHIFT_IR = 4'hA;
    localparam [3:0] EXIT1_IR = 4'h9;
    localparam [3:0] PAUSE_IR = 4'hB;
    localparam [3:0] EXIT2_IR = 4'h8;
    localparam [3:0] UPDATE_IR = 4'hD;

    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
            default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // INSTRUCTION REGISTER
    reg [3:0] ir_shift;
    reg [3:0] instruction;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            instruction <= IR_IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IR_IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // CORE HANDSHAKES
    // The request, acknowledge and status copy are cleared by rst_n only.
    // Test-Logic-Reset leaves them alone, so it can neither start nor repeat
    // an MBIST run.
    wire mbist_ack_sync;
    wire status_req_sync;
    reg [18:0] status_copy;

    sync_cell mbist_ack_sync_cell (
        .clk   (tck),
        .rst_n (rst_n),
        .d     (mbist_ack),
        .q     (mbist_ack_sync)
    );

    sync_cell status_req_sync_cell (
        .clk   (tck),
        .rst_n (rst_n),
        .d     (status_req),
        .q     (status_req_sync)
    );

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            status_copy <= 19'd0;
            status_ack <= 1'b0;
        end else if (status_req_sync != status_ack) begin
            status_copy <= mbist_status;
            status_ack <= ~status_ack;
        end
    end

    // DATA REGISTERS
    wire start_pending = mbist_req != mbist_ack_sync;
    reg [31:0] dr_shift;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IR_IDCODE: dr_shift <= IDCODE_VALUE;
                IR_MBIST_CTRL: dr_shift <= {31'd0, start_pending};
                IR_MBIST_STATUS: dr_shift <= {13'd0, status_copy};
                default: dr_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
                IR_MBIST_STATUS: dr_shift <= {13'd0, tdi, dr_shift[18:1]};
                default: dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            mbist_req <= 1'b0;
        end else if ((state == UPDATE_DR) & (instruction == IR_MBIST_CTRL) & dr_shift[0] & ~start_pending) begin
            mbist_req <= ~mbist_req;
        end
    end

    // TDO ON THE FALLING EDGE
    always @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
            tdo_enable <= 1'b0;
        end else begin
            tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
            tdo_enable <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

endmodule
