/^ *SDFHx[0-9]_ASAP7_75t_[A-Z]* /,/;/{
  /\.SE(/{
    x
    /tied/{
      x
      b
    }
    s/.*/tied/
    x
    s/\.SE([^)]*)/.SE(1'b0)/
  }
}
