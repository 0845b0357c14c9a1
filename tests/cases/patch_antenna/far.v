// Two buffers for the patch stage antenna check
module far_case (far_in, far_out, near_in, near_out);
input far_in;
output far_out;
input near_in;
output near_out;
sg13g2_buf_1 far_buf (.A(far_in), .X(far_out));
sg13g2_buf_1 near_buf (.A(near_in), .X(near_out));
endmodule
