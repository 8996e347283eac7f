# --------------------------------------------------------------------
# equivalence_bad.sed
# Output buffer of m_valid turned into an inverter
# --------------------------------------------------------------------
s/BUFx[0-9a-z]+_ASAP7_75t_(L|R|SL) ([^ ]+) \(\.A\(([^)]+)\),\s*\.Y\(m_valid\)\)/INVx2_ASAP7_75t_\1 \2 (.A(\3),\n    .Y(m_valid))/
