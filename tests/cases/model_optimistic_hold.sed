# Hold of rob_flush_age[2] at the clk pin turned negative, every table entry
/pin("rob_flush_age\[2\]")/,/^    }/{
  /hold_rising/,/^      }/s/\([",]\)\([0-9]\)/\1-\2/g
}
