// Clock selection and reset synchronizers for the core, rx, ring and TAP domains.
module clock_reset (
    input  clk_core_pad,
    input  rx_clk_pad,
    input  ring_clk_pad,
    input  rst_n_pad,
    input  test_mode,
    input  rx_soft_reset,      // ring domain
    input  core_soft_reset,    // ring domain
    output clk_core,
    output clk_rx,
    output clk_ring,
    output clk_tck,
    output rst_core_n,
    output rst_core_por_n,
    output rst_rx_n,
    output rst_rx_core_n,
    output rst_ring_n,
    output rst_tck_n
);

    // CLOCKS
    assign clk_core = clk_core_pad;
    assign clk_tck = ring_clk_pad;

    clock_mux rx_clock_mux (
        .clk0   (rx_clk_pad),
        .clk1   (clk_core_pad),
        .select (test_mode),
        .clk    (clk_rx)
    );

    clock_mux ring_clock_mux (
        .clk0   (ring_clk_pad),
        .clk1   (clk_core_pad),
        .select (test_mode),
        .clk    (clk_ring)
    );

    // RESET SOURCES
    // The soft reset bits come from scanned ring flops, so they are masked in
    // test_mode to keep the synchronizers still while the chains shift.
    wire rx_reset_n = rst_n_pad & (test_mode | ~rx_soft_reset);
    wire core_reset_n = rst_n_pad & (test_mode | ~core_soft_reset);

    // SYNCHRONIZERS
    wire core_sync;
    wire core_por_sync;
    wire rx_sync;
    wire rx_core_sync;
    wire ring_sync;

    sync_cell core_reset_sync (
        .clk   (clk_core),
        .rst_n (core_reset_n),
        .d     (1'b1),
        .q     (core_sync)
    );

    sync_cell core_por_reset_sync (
        .clk   (clk_core),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (core_por_sync)
    );

    sync_cell rx_reset_sync (
        .clk   (clk_rx),
        .rst_n (rx_reset_n),
        .d     (1'b1),
        .q     (rx_sync)
    );

    sync_cell rx_core_reset_sync (
        .clk   (clk_core),
        .rst_n (rx_reset_n),
        .d     (1'b1),
        .q     (rx_core_sync)
    );

    sync_cell ring_reset_sync (
        .clk   (clk_ring),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (ring_sync)
    );

    // The TAP is not scanned and keeps its synchronizer in test_mode.
    sync_cell tck_reset_sync (
        .clk   (clk_tck),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (rst_tck_n)
    );

    // TEST MODE BYPASS
    assign rst_core_n = test_mode ? rst_n_pad : core_sync;
    assign rst_core_por_n = test_mode ? rst_n_pad : core_por_sync;
    assign rst_rx_n = test_mode ? rst_n_pad : rx_sync;
    assign rst_rx_core_n = test_mode ? rst_n_pad : rx_core_sync;
    assign rst_ring_n = test_mode ? rst_n_pad : ring_sync;

endmodule
