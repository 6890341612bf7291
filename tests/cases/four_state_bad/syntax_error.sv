// ============================================================================
// syntax_error.sv : source that must not compile
// ============================================================================

// The semicolon after the declaration is missing.
module pxc_syntax_error;
  logic value
endmodule
