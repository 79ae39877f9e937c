T3: top after the flush-clear fix
=================================

With the valid and dirty clear taken from the FLUSH_DONE state (461e985), the
top comes within 5% of the period after placement::

    setup WNS     -38.8 ps
    setup TNS     -38.8 ps
    hold WNS       11.6 ps
    slvt_share     3.8%

     slack  cells  startpoint                               endpoint
     -38.8     21  u_md_cache.gen_bank[0].u_bank.index[1]  u_md_cache.gen_bank[0].u_bank.u_sram.u_macro/ce_in
       4.0     16  u_md_cache.gen_bank[1].u_bank.index[0]  u_md_cache.gen_bank[1].u_bank.u_sram.u_macro/ce_in

One endpoint fails: the flush scan's 256-to-1 lookup of a line's valid and dirty
bits decides the SRAM's chip enable in the same cycle. Registering that lookup
(one more cycle a line during a flush) is the next fix. Hold is before any
clock tree.
