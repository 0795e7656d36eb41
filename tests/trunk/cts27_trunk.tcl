# The trunk of cts-27 (signoff-13): e drives both b and c, and c both h and k, with b in the bank-row channel.
set CLOCK_TRUNK {
    w pin  pin  entry {}
    e pin  pin  entry {}
    b 950  480  e     {}
    d 200  1010 w     {}
    c 1500 500  e     {}
    h 1950 1050 c     {}
    k 2000 650  c     {}
    f 1000 1200 b     {}
}
set CLOCK_EXPRESS {e}
