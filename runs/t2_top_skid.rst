T2: top after the L2 skid registers
===================================

With the skid registers of a1f768c, the L2 ready inputs left the failing list.
The top synthesized to 53,106 cells (48,668 without buffers and ties, over the
45,000 that sign-off's size check allows; listed in ``signoff/pending``).
Placement::

    setup WNS    -215.8 ps
    setup TNS -168165.3 ps
    hold WNS       11.8 ps
    setup endpoints failing: 2051

     slack  cells  startpoint                               endpoint
    -215.8     25  u_md_cache.gen_bank[2].u_bank.index[1]  u_md_cache.gen_bank[2].u_bank.dirty_bits[200]

2,041 of the 2,051 failing endpoints were the valid and dirty flops of the four
banks, all from the bank's line index. The path ran through the flush scan's
256-to-1 lookup of the valid and dirty bits, the next-state logic, and the
clear of all 512 flops, which the RTL took from the next state. Commit 461e985
takes the clear from the FLUSH_DONE state register instead.

The rest, all from the same lookup or its neighbours, would leave about
-52 ps: the index to the SRAM's ``ce_in`` and to the bank state (-36 to
-52 ps), and the evict packer's row count to a bank's response register
(-35 ps). Registering the flush scan's lookup would remove the first two.
