// Abeam-CAL fetch gate property, spliced into a copy of cal_est_seq

    // Toggle clk in every step of the solver
    reg formal_clk = 1'b0;
    always @($global_clock) begin
        formal_clk <= !formal_clk;
        assume (clk == formal_clk);
    end

    // Hold the reset for the first four edges
    reg [2:0] formal_edges = 3'd0;
    always @(posedge clk)
        if (formal_edges != 3'd7)
            formal_edges <= formal_edges + 3'd1;
    always @(*)
        if (formal_edges < 3'd4)
            assume (!rst_n);

    // Hold the CORDIC term of the fetch gate's enable redundant
    // Whenever the CORDIC counts, another term of fetch_load is already true, so the fetch gate
    // opens in the same cycles with and without the term.
    always @(posedge clk) begin
        if (formal_edges >= 3'd4 && rst_n && cordic_left > 5'd1)
            assert (run_next || mac_issue || cordic_issue
                    || (mode_next == MODE_OFF && est_en_next)
                    || (mode_next == MODE_IDLE && (!est_en_next || dump_done_next)));
    end
