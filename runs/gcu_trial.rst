Top trial run
=============

Top 1 placed the first complete top RTL (core as committed before registered completion) with the
eight partitions from the partition's placed views. Figures are at SS, before extraction, and rest on
the SRAM's typical-only Liberty inside the partition views, so they are estimates.

The die is 454.9 x 306.5 um (1.48:1) with the partition at about 99.4 x 111.0 um, four partitions in
each row, an 80 um spine and channels of 11.2 um at the edges. The picture ``gcu_placed.png`` shows the
units following the data: the fill input at the west end, the queue mirrors, slots and arbiter in the
middle, the coalescer, scan and issue logic toward the east end, and the return merge along the
northern half of the spine toward the register-file port.

Synthesis with the partitions as black boxes gave about 77,000 cells at the top (ORFS synthesis
statistics), far over the customer's 18,000 and the locked ceiling of 36,000. The core alone is about
40,000 cells in unit synthesis (coalescer 12,000, eight mirrors 15,400, eight slot blocks 8,400) and
the front end with the return buffer about 17,400.

Placement missed setup badly::

    detailed place report_wns
    wns max -391.87
    detailed place report_tns
    tns max -401137.09

The worst endpoints (with the 45 ps placement margin added back) are the arbiter's remaining-element
counters (-164 ps), its started bits and oldest-gather pointer (-141 ps) and the mirrors' valid bits
(-111 ps). The worst path runs from the fill unit's held SRAM-pair register through a mirror's
eligibility logic, its oldest-entry pick and the arbiter's completion into the bank's wake register:
the completion and wake logic sat behind the whole grant decision.

The core that followed moves completion into the next cycle from registers. The top has not been
placed again with it in this record; that run, and the wake path, are the next work at the top.
