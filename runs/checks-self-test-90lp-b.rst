Self-test of the project's checks on 2.1-90LP-B
================================================

``make checks-self-test THREADS=4`` ran on main at e0d298f with the second
fault of the release equivalence's self-test, which this record's commit
adds to ``checks/checks.mk``, on
the layout of ``runs/layout-90lp-b.rst`` (routed DEF ``299c8e5ba0b9...``),
beside a ``make release-2.1-90LP``. It took 13 min and ended with exit
status 0: every check failed on its spoiled copy.

===================  ==========================================================
Check                What it reported on its fault
===================  ==========================================================
scan                 chain 3 broken: length -1, 738 of 738 bits wrong
four-state run       ``out_sof`` unknown in 1 cycle at 20,001.6 ns
clock                four delay cells on one leaf: insertion 7.057 ns and
                     skew 4.458 ns at ss, over 3.5 and 0.6 ns
``scan_en`` switch   four delay cells on ``scan_en``: setup slack negative to
                     ``clk`` and ``hclk`` at ss
trunk layers         ``clk`` on met2
padding              a register moved against its neighbour (0.00 um)
reserved tracks      a met4 wire on a reserved track
utilization          rows removed: starting 50.15% against 45% +-1
spares               a spare input taken off its tie
pins                 ``ahb_haddr[0]`` moved: 1 difference from 2.0
lockstep             read port clocked from the write gate: mismatches on
                     ``out_data``, selected read edges without a clock
release equivalence  fault 1, even banks read on the last word: no answer
                     (exit 2) in 472 s with the four even-bank ``csb1`` pins
                     among the points that differ; fault 2, color bit 0
                     inverted: refuted with a counterexample (exit 1) in 30 s
                     at ``u_row_cache.g_bank[0].g_macro[0]...din0[0]`` in
                     frame 2
port enables         odd banks out of the last-word term: counterexamples on
                     the four odd-bank read ports
===================  ==========================================================

In both faulty copies of the release equivalence, the synthesized copy was
first proved equal to its own faulty RTL (exit 0).
