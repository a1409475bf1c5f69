r15: the partition's timing views from the sign-off tool's extraction
=====================================================================

A trial on the layouts of r14, in its clean clone, made after r14 with
``make check-partition-model-signoff-rc``. It writes the partition's SS and FF
timing views as the flow does (one corner a session, constraints without a
driving cell), but from the sign-off tool's own extraction of the partition
(``build/signoff/icache_bank/parasitics/SS.spef`` and ``FF.spef`` of r14) in
place of the layout tool's (``build/icache_bank/8_fill.spef``), and compares
them with the flat timing of both levels as ``make check-partition-model``
does. Nothing else reads these views: the top was not laid out on them, and
the views that the top of r14 was built and signed off with are unchanged.

Question
--------

The check of r14 found the partition's views more than 1 ps optimistic at
2,821 of 8,928 boundary pin checks, at every response data output on hold
(512 each of ``rsp_n_data`` and ``rsp_s_data`` at SS and at FF). Earlier
arcs had shown the views' clock-to-output 1 to 8 ps later from the layout
tool's extraction than from the sign-off tool's. This run measures how much
of the miss that accounts for.

Result
------

::

   views from the layout tool's extraction (r14, make check-partition-model)
   FAIL partition_model SS/setup: 2232 pins, model at most +4.7 ps against flat (at most +1) at u_bank3/req_tag[15]
   FAIL partition_model SS/hold: 2232 pins, model at most +16.2 ps against flat (at most +1) at u_bank1/rsp_n_data[22]
   FAIL partition_model FF/setup: 2232 pins, model at most +2.8 ps against flat (at most +1) at u_bank1/scan_in[1]
   FAIL partition_model FF/hold: 2232 pins, model at most +7.6 ps against flat (at most +1) at u_bank2/rsp_n_data[22]
   FAIL partition_model misses: 2821 boundary pins where the model is more than 1 ps optimistic, of 8928 compared

   views from the sign-off tool's extraction (r15, make check-partition-model-signoff-rc)
   FAIL partition_model SS/setup: 2232 pins, model at most +2.0 ps against flat (at most +1) at u_bank3/scan_en
   FAIL partition_model SS/hold: 2232 pins, model at most +2.4 ps against flat (at most +1) at u_bank0/miss_tag[7]
   FAIL partition_model FF/setup: 2232 pins, model at most +1.6 ps against flat (at most +1) at u_bank1/scan_en
   FAIL partition_model FF/hold: 2232 pins, model at most +1.7 ps against flat (at most +1) at u_bank0/rsp_s_data[117]
   FAIL partition_model misses: 421 boundary pins where the model is more than 1 ps optimistic, of 8928 compared

The misses left are hold at the response and miss outputs (210 of
``rsp_n_data`` and ``rsp_s_data``, 54 of ``miss_tag``, at SS and FF) and
setup at the scan inputs, all at most 2.4 ps.

Diagnosis and next step
-----------------------

Most of the views' optimism comes from the extraction that they are written
from: with the sign-off tool's parasitics the worst pin falls from 16.2 to
2.4 ps and the misses from 2,821 to 421. The rest, within 2.4 ps, was not
traced in this run. Writing the views of record from the sign-off tool's
extraction changes the views that the top is laid out on, so it needs new
whole runs of the top (about three hours of sign-off each) and was not made
in this run; the row stays in ``signoff/pending``.
