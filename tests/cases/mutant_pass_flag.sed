# --------------------------------------------------------------------
# mutant_pass_flag.sed
# Exchange pass flag reset to 1
# --------------------------------------------------------------------
/if (reset) begin/{n;s/pass_active <= 1'b0;/pass_active <= 1'b1;/}
