..
   ===========================================================================
   slice_boundary.rst
   Signals and rules between the top and a slice
   ===========================================================================

=======================
Slice boundary protocol
=======================

1 Rules
=======

Every slice input except ``wake`` is captured in a flop near its pin, and every
slice output leaves from a flop. All groups are on ``clk``. A strobe is high for
one cycle per event. The top drives ``wake`` from a flop, high in every cycle in
which any slice input strobe (``req_valid``, ``rsp_credit``, ``fill_valid`` for
any slice, ``miss_credit``, ``own_valid``, ``wb_ack``, ``snp_valid``) is high or
any ``cfg_`` input changes, and high while the core reset is asserted. The
slice's root clock gate opens on ``wake``, on any work inside the slice and
while reset is asserted, so an input that is present in cycle N is captured at
the edge that ends cycle N.

The slice's ``rst_n`` is the core reset synchronizer's output, registered
once in the top. The slice registers it again on its ungated clock and uses
the result as the synchronous reset of every flop. After reset the slice
writes every tag row to invalid, one row a cycle, then raises
``stat_init_done`` and keeps it high.

2 Groups
========

The groups are listed in the following table.

=============  ======================================================================
Group          Protocol
=============  ======================================================================
``req_``       One request a cycle at most. The top holds ``PENDING_DEPTH`` credits
               for each slice, starting full after reset, spends one for each request
               sent, and gets one back for each ``req_credit`` strobe. The slice
               returns a request's credit when the request launches from S2 as a
               hit, or when it completes after waiting in the pending queue. It
               therefore never receives more requests than it has pending entries,
               and the input buffer that holds requests while S1 is stalled has
               ``PENDING_DEPTH`` entries.
``rsp_``       One response a cycle at most, from the head of the 8-entry response
               FIFO. The slice holds 4 response credits, starting full, spends one
               for each ``rsp_valid`` strobe and gets one back for each
               ``rsp_credit`` strobe. The top holds a 4-entry buffer for each slice.
``fill_``      Broadcast to all slices, taken by the slice that ``fill_slice`` names.
               The top sends at most one fill to a slice until that slice answers
               with ``fill_done``, which carries ``fill_id``. The slice holds the
               fill in its input register until it writes all nine data SRAMs and
               the tag in one slot, at most 8 cycles after it arrived. With
               ``fill_error`` set the slice writes no data, frees the way and
               completes the line's waiting requests with DATA_ERR, then answers
               ``fill_done``.
``miss_``      One strobe for each miss that sends RdOwn for ``miss_addr`` into
               ``miss_way``. With ``miss_victim`` set the way holds a Modified line
               at ``miss_victim_addr``, now marked evicting, and DirtyEvict is sent
               for it. The slice holds 2 miss credits, starting full, and gets one
               back for each ``miss_credit`` strobe. The way stays reserved for the
               fill until the fill is written or fails.
``own_``       A pull (``OWN_PULL``) or a drop (``OWN_DROP``) of the evicting line at
               ``own_addr`` in ``own_way``. A pull reads the line in one slot and
               sends it on ``wb_`` with ``wb_id = own_id``. Both free the victim's
               claim on the way, so the fill can be written.
``wb_``        A line out, kind ``WB_PULL`` or ``WB_SNOOP``, with its nine words of
               data and check bytes as stored. ``wb_valid`` is a level held until
               the top returns a ``wb_ack`` strobe. The slice lowers ``wb_valid`` at
               the edge after it captures ``wb_ack``, so the top takes no second
               line from a slice for two cycles after an ack.
``snp_``       A snoop of ``snp_addr`` with the snoop row ``snp_id``. The slice lets
               ops between S3 and S8 on that line finish, then, if the line is held
               Modified or evicting, reads it in one slot, sends it on ``wb_`` with
               kind ``WB_SNOOP`` and ``wb_id = snp_id``, and invalidates the way.
               An evicting way stays reserved for its fill. ``snp_done`` follows
               with ``snp_done_hit`` set if a line was sent. The top sends at most
               one snoop to a slice until ``snp_done``. A line written by a fill is
               not taken by a snoop until the oldest request waiting for it has
               launched.
``cfg_``       ``cfg_ecc_correct`` from ``CONTROL.ecc_correct``.
``stat_``      ``stat_init_done`` is a level. The others are one-cycle strobes for the
               counters: a hit launched, a miss sent, a victim evicted, a corrected
               word and an uncorrectable word read by an op.
=============  ======================================================================
