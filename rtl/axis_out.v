// Output stream skid buffer

module axis_out (
    input  wire        clk,
    input  wire        rst,
    input  wire        beat_valid,
    input  wire [39:0] beat_data,
    input  wire        beat_last,
    input  wire        beat_user,
    input  wire        beat_end,
    output reg         beat_ready,
    output reg         beat_sent,
    output reg         stripe_sent,
    output wire [63:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    output reg         m_axis_tlast,
    output reg         m_axis_tuser,
    input  wire        m_axis_tready
);

    reg [39:0] out_data;
    reg        out_end;
    reg        skid_valid;
    reg [39:0] skid_data;
    reg        skid_last;
    reg        skid_user;
    reg        skid_end;

    wire take = m_axis_tvalid && m_axis_tready;
    wire push = beat_valid && beat_ready;
    wire load = !m_axis_tvalid || take;

    // Move a beat into the output register or the skid entry
    always @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
            skid_valid    <= 1'b0;
            beat_ready    <= 1'b0;
        end else begin
            if (load) begin
                m_axis_tvalid <= skid_valid || push;
                skid_valid    <= 1'b0;
                beat_ready    <= 1'b1;
            end else if (push) begin
                skid_valid <= 1'b1;
                beat_ready <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load && skid_valid) begin
            out_data <= skid_data;
            out_end  <= skid_end;
        end else if (load && push) begin
            out_data <= beat_data;
            out_end  <= beat_end;
        end
    end

    // Reset the flags so that the port never shows an unknown
    always @(posedge clk) begin
        if (rst) begin
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 1'b0;
        end else if (load && skid_valid) begin
            m_axis_tlast <= skid_last;
            m_axis_tuser <= skid_user;
        end else if (load && push) begin
            m_axis_tlast <= beat_last;
            m_axis_tuser <= beat_user;
        end
    end

    always @(posedge clk) begin
        if (!load && push) begin
            skid_data <= beat_data;
            skid_last <= beat_last;
            skid_user <= beat_user;
            skid_end  <= beat_end;
        end
    end

    // Report taken beats for the readout credit
    always @(posedge clk) begin
        if (rst) begin
            beat_sent   <= 1'b0;
            stripe_sent <= 1'b0;
        end else begin
            beat_sent   <= take;
            stripe_sent <= take && out_end;
        end
    end

    // Pad each pixel to a 16-bit slot
    assign m_axis_tdata = {6'd0, out_data[39:30], 6'd0, out_data[29:20],
                           6'd0, out_data[19:10], 6'd0, out_data[9:0]};

endmodule
