# read_check_bad.sed : clears last_user in a second clocked process
/^    assign fb_b_addr = read_address;$/a\
\
    always @(posedge clk) begin\
        if (begin_frame) begin\
            last_user <= 2'b00;\
        end\
    end
