clk_core insertion at SS (ct1)
==============================

so-2 measured the clk_core tree's latest arrival at SS at 353.1 ps, over the 350 ps limit. The tree of so-2 was
rebuilt from the same commit and read stage by stage at SS with sign-off's parasitics, on the latest sink
(``u_merger.drs_head[25]``) and on a typical one::

    Fanout    Cap   Slew  Delay   Time   Description
         1    1.3   15.5    3.0    3.0 ^ clk_core (in)
         1   10.6   21.8   28.7   31.7 ^ clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
         1    0.7   11.9   37.9   69.7 ^ port_buf_clk_core6343/Y (BUFx4_ASAP7_75t_L)
         1    1.3   21.0   19.8   89.5 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
         3   21.4   34.2   36.1  125.6 ^ clkbuf_0__012820_/Y (BUFx12_ASAP7_75t_L)
         3   16.7   29.1   42.7  168.4 ^ clkbuf_2_1_0__012820_/Y (BUFx12_ASAP7_75t_L)
         3   17.1   29.1   44.1  212.5 ^ clkbuf_3_4_0__012820_/Y (BUFx12_ASAP7_75t_L)
        10   22.5   34.8   48.6  261.1 ^ clkbuf_4_18__f__012820_/Y (BUFx12_ASAP7_75t_L)
        25   17.0   28.2   44.7  305.8 ^ clkbuf_leaf_250__012820_/Y (BUFx12_ASAP7_75t_L)

The tree below the mux has five levels of BUFx12 at 36 to 49 ps each, and its wires add little. The cause of the
excess is ahead of the tree. The tree builder puts a root buffer of its own at the pin (x = 2.3 um) and moves the
port buffer and the clock mux to the middle of the core domain (x = 71.7 um), so the port buffer, a BUFx4 with a
single load, only adds a stage of 38 ps. The same holds for ``clk_mem`` and ``pclk``. The latest sinks (265 of
10,049 above 340 ps) hang on one branch whose third-level buffer drives 16 loads and 45 fF.

``flow/post_cts.tcl`` now takes out the port buffer of each functional clock after the tree is built, and the tree
builder's root buffer at the pin serves as the port's buffer. The clk_mem and pclk root buffers that balance those
trees to the core tree's mean insertion follow the new mean (286 ps against 316 ps), so the shift hold paths keep
their balance.

ct1 ran the changed script from the global placement of so-2 through routing, and the sign-off timing and
``make measure-clocks`` on its layout, before any ECO:

=================================  ==================  ==================
Figure                             so-2 (after ECO)    ct1 (before ECO)
=================================  ==================  ==================
clk_core SS skew, insertion        53.1 ps, 353.1 ps   48.4 ps, 319.6 ps
clk_mem SS skew, insertion         58.8 ps, 327.9 ps   58.0 ps, 301.1 ps
clk_core TT, FF insertion          266.2, 217.8 ps     239.2, 195.2 ps
Worst setup (SS)                   +20.7 ps            +43.7 ps
Worst hold (FF)                    +11.0 ps            -0.2 ps (before ECO)
Hold cells after the tree          1,878 + 239         1,866 + 255
=================================  ==================  ==================

The insertion meets the 350 ps limit with 30 ps to spare but is still 20 ps over the 300 ps design target. Fewer
levels, or a better balanced third level, are the next steps toward it.
