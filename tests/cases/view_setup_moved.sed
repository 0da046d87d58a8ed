# Planted Liberty view fault
# Step the tenths digit of the setup of ing_valid against clk_acq for a rising input, 0.1 ns up or 0.9 ns
# down from a 9, as a view left over from an earlier database could show it, so that exactly one arc
# is off.
/pin("ing_valid")/,/pin("/{
  /timing_type : setup_rising/,/values(/{
    /values(/{
      s/\.0/.1/;t
      s/\.1/.2/;t
      s/\.2/.3/;t
      s/\.3/.4/;t
      s/\.4/.5/;t
      s/\.5/.6/;t
      s/\.6/.7/;t
      s/\.7/.8/;t
      s/\.8/.9/;t
      s/\.9/.0/
    }
  }
}
