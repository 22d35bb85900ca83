APB access across a short reset
===============================

A probe of the top's APB handshake wrote ``REF_SELECT`` while ``rst_n``
pulsed low for 26.5 ns and for 30 ns, both within the specification's
minimum of 8 ``clk_q`` cycles (26 ns), at 217 offsets of the write against the
pulse. The collision table of the interface specification says that an access
which ends with ``apb_pslverr`` has no effect, now or after the release. The
RTL at commit 140c991 broke that rule at 18 offsets with 26.5 ns and 8 with
30 ns; 200 ns pulses were clean:

.. code-block:: text

   d -47.05 waits 2 err 1 carried 1 ref_select 5 ... out_enable 00000000
   rst_n low 31900.88-31930.88 ns, setup edge 31928.10 ns

The write launched just before the pulse reached the ``pclk`` side. The
sample side left reset and carried the write out, while the ``pclk`` side's
view of the sample-side reset fell two ``pclk`` cycles later and ended the
still pending access early with an error. The acknowledge half already
refuses every request that is up during a reset or left over from one, so
the early answer was removed from the APB slave (commit 79afd15), and a
launched request now always waits for the acknowledge.

``tb/short_reset_tb.sv`` (``make short-reset``, in CI) repeats the probe with
98 writes against 26.5 and 30 ns pulses:

==================  ========  ================  ========
RTL                 refused   without error     failures
==================  ========  ================  ========
140c991             98        0                 24
79afd15             73        25                0
==================  ========  ================  ========

The bad case of ``make short-reset`` puts the early answer back into a copy
of the APB slave and must fail, which it does with the 24 failures above.
The bench also counts in sign-off's coverage and mutant checks as an extra
bench. The top bench passes at 79afd15 (``signoff run --only design,bench``).
