Power analysis of 2.1-90, before any change
============================================

We took 2.1-90's first whole sign-off (``runs/signoff-90-first.rst``, layout
of 8707e49) apart to plan the power recovery. The figures come from that
run's ``power/instances.tsv`` and the activity of its workload run
(``activity/activity.tcl``), read with the routed netlist by
``checks/power_breakdown.py``::

    python3 checks/power_breakdown.py --period 11.111 \
        --instances build/signoff-90-first/power/instances.tsv \
        --activity build/signoff-90-first/activity/activity.tcl \
        --netlist build/flow/results/sky130hd/c2d/base/6_final.v

The tables below are that script's output, unedited. Every figure rests on
the SRAMs' typical-only view and is an estimate. The workload runs ``clk``
at 11.112 ns for 566 us, and the sign-off total is 124.09 mW.

By component
------------

Clock cells are split by name. The builder's buffers on ``clk`` form the
root tree, which drives the free-running registers and the clock gates.
Its buffers on a gate's output form the gated subtrees. The SRAM branches
are the runs of ``flow/clock_macros.tcl`` with their pads.

=======================  ======
component                mW    
=======================  ======
SRAM allowance (limits)  44.00 
SRAM macros              46.81 
clock: root tree         1.32  
clock: gated subtrees    6.26  
clock: SRAM branches     1.38  
clock: clock gates       0.38  
registers                12.47 
logic                    11.46 
total                    124.09
=======================  ======

The sign-off's own split agrees: 90.81 mW in macros (the allowance and the
macros' rows), 9.34 mW in the clock network, 12.47 mW sequential and
11.46 mW combinational.

SRAM clock pins
---------------

Each macro's row in ``instances.tsv`` is almost all internal power on its
two clock pins: 4.971 mW for a 512x32 macro and 3.380 mW for a 1024x8, with
under 0.04 mW of switching and leakage. Their Liberty view charges
13.81 pJ (512x32) or 9.39 pJ (1024x8) at both edges of ``clk0`` and
``clk1``, with the same value under every ``when`` condition, so a port
costs the same at every cycle whether or not ``csb`` selects it. The
accesses per cycle are one less the duty of ``csb0`` (write) and ``csb1``
(read) in the workload.

======================  =====  =======  ========  ========
macro                   port   mW free  accesses  mW gated
======================  =====  =======  ========  ========
g_bank[0].g_macro[0]    write  2.486    0.066     0.164   
g_bank[0].g_macro[0]    read   2.486    0.403     1.003   
g_bank[0].g_macro[1]    write  2.486    0.066     0.164   
g_bank[0].g_macro[1]    read   2.486    0.381     0.946   
g_bank[1].g_macro[0]    write  2.486    0.066     0.164   
g_bank[1].g_macro[0]    read   2.486    0.403     1.003   
g_bank[1].g_macro[1]    write  2.486    0.066     0.164   
g_bank[1].g_macro[1]    read   2.486    0.381     0.946   
g_bank[2].g_macro[0]    write  2.486    0.066     0.164   
g_bank[2].g_macro[0]    read   2.486    0.409     1.018   
g_bank[2].g_macro[1]    write  2.486    0.063     0.156   
g_bank[2].g_macro[1]    read   2.486    0.375     0.931   
g_bank[3].g_macro[0]    write  2.486    0.066     0.164   
g_bank[3].g_macro[0]    read   2.486    0.409     1.018   
g_bank[3].g_macro[1]    write  2.486    0.063     0.156   
g_bank[3].g_macro[1]    read   2.486    0.375     0.931   
u_occlusion.g_table[0]  write  1.690    0.813     1.375   
u_occlusion.g_table[0]  read   1.690    0.345     0.583   
u_occlusion.g_table[1]  write  1.690    0.805     1.361   
u_occlusion.g_table[1]  read   1.690    0.346     0.584   
======================  =====  =======  ========  ========

Of the 46.54 mW on the SRAM clock pins, 33.54 mW goes to cycles in which
the port is not selected. The cache write ports take a color beat in 52% of
cycles (the duty of ``color_in_valid``), spread over eight macros. The
cache read ports see the pixels that need color (80% of cycles carry a
pixel) on one macro of each bank. The occlusion write ports are busy with
write-backs and with clearing the table of the row before last, 640 writes
each time, so only 19% of their cycles are idle.

Clock gates
-----------

Enable rates of the 63 existing gates, from the duty of their ``GATE``
pins: the pipeline gates of ``u_project``, ``u_distort``, the lookup
stages, the bilinear unit and the queue head run at 0.804 (the pixel
rate), the write stage's gate at 0.521 (color beats), the read data gate
at 0.784, ``u_last_gate`` at 0.783, the two occlusion count gates at 0.42
and 0.41, the row gate of the ray generator at 0.0013, and the register
file and shadow gates at 0.00004. The seven output queue entry gates stay
closed, because the workload holds ``out_ready`` high and never fills the
queue.

By unit
-------

========================  =========  =====  =====  =====  =====
unit                      registers  logic  clock  SRAM   total
========================  =========  =====  =====  =====  =====
u_row_cache               1.58       0.51   0.05   40.02  42.16
top                       0.00       0.08   8.96   0.00   9.04 
u_project                 4.23       2.93   0.09   0.00   7.25 
u_row_cache.u_occlusion   0.20       0.16   0.03   6.80   7.19 
u_distort                 3.86       2.16   0.11   0.00   6.13 
repair, antenna and fill  0.00       4.50   0.00   0.00   4.50 
u_row_cache.u_bilinear    1.06       0.95   0.03   0.00   2.04 
u_raygen                  0.56       0.15   0.01   0.00   0.72 
spares                    0.62       0.00   0.00   0.00   0.62 
u_row_cache.u_out         0.26       0.02   0.03   0.00   0.31 
u_regs                    0.05       0.00   0.03   0.00   0.08 
u_cfg_sync                0.04       0.00   0.00   0.00   0.05 
u_reset_sync              0.01       0.00   0.00   0.00   0.01 
========================  =========  =====  =====  =====  =====

Registers by clock
------------------

"free" is a register on ``clk`` or ``hclk`` itself, "gated" one behind a
clock gate. Spare flops are left out (0.62 mW, clocked on purpose so that a
metal change can use them).

=======================  =====  =========  =====  ====
unit                     clock  registers  quiet  mW  
=======================  =====  =========  =====  ====
u_project                gated  1066       71     4.04
u_distort                gated  1055       150    3.65
u_row_cache              gated  418        26     1.37
u_row_cache.u_bilinear   gated  265        12     1.04
u_raygen                 gated  225        58     0.48
u_distort                free   50         0      0.21
u_row_cache              free   49         14     0.21
u_row_cache.u_out        gated  343        305    0.19
u_project                free   45         0      0.19
u_row_cache.u_occlusion  gated  59         0      0.17
u_raygen                 free   17         0      0.08
u_row_cache.u_out        free   16         11     0.07
u_regs                   free   22         8      0.05
u_cfg_sync               free   10         2      0.04
u_row_cache.u_occlusion  free   7          0      0.03
u_row_cache.u_bilinear   free   3          0      0.01
u_reset_sync             free   2          0      0.01
u_cfg_sync               gated  501        301    0.00
u_regs                   gated  500        301    0.00
=======================  =====  =========  =====  ====

What the analysis shows
-----------------------

* The SRAM clock pins are the one large lever: 33.5 mW of the 24.1 mW that
  the goal of 100 mW asks for, if each port's clock runs only when the port
  is selected.
* Registers clocked with nothing enabled are few. Only 221 registers sit on
  a free clock, 0.9 mW in all, and the banks behind gates already follow
  the pixel rate.
* The logic's 11.5 mW is spent on pixels, since the operand registers of
  the arithmetic units are gated by the pixel valid. Repair and port
  buffers take 4.5 mW of it.
* The clock tree takes 9.3 mW, of which 6.3 mW behind gates already runs at
  their rates. The SRAM branches' 1.4 mW includes 48 pads.

The plan that follows is in the specification's section on power recovery.
