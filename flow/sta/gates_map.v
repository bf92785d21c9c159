// Yosys internal gates to the cells of the check library
module \$_NOT_ (input A, output Y);
    INV _TECHMAP_REPLACE_ (.A(A), .Y(Y));
endmodule

module \$_AND_ (input A, input B, output Y);
    AND2 _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_OR_ (input A, input B, output Y);
    OR2 _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_XOR_ (input A, input B, output Y);
    XOR2 _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
    MUX2 _TECHMAP_REPLACE_ (.A(A), .B(B), .S(S), .Y(Y));
endmodule
