# spoils: abstract
# fault: covers a pin
/^  OBS/,/^  END/{
  /LAYER TopMetal2/{
    n
    s/RECT .*/RECT  0 0 3141 3141 ;/
  }
}
