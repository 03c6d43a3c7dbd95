=========================
Run 04: Mutation check
=========================

The sign-off command's mutation check draws 30 mutants over all modules and
20 more in control logic, and the benches must catch 26 and 14 of them. The
first run, on the bench as first written, caught 16 and 14.

Most survivors changed a stored bit that the SEC-DED code then corrected
silently, or a configuration byte lane. The bench now reads Corrected ECC
Errors on every port at the end of each run without injected errors, holds
the completion stream low during an answer burst, and checks the link-down
hold while the aux side is in reset.

=====================  ==================  ==================
Bench                  All modules         Control logic
=====================  ==================  ==================
first version          16 of 30            14 of 20
after the new checks   22 of 30            16 of 20
=====================  ==================  ==================

The all-modules bar is still missed. Of the eight survivors, six are held to
be unobservable at the pins: power-only terms of the clock-gate enables, a
write clock edge whose word is always forwarded from the landed-update buffer,
the aux synchronizer's release cycle, a configuration byte-enable register
that rewrites itself before use, and the tie order between an NP and a posted
request, which the interface leaves free. The remaining two (the CAM recheck
descriptor and the CAM unwritten-entry mask) need a completion that misses the
one-cycle match while its entry is still landing, which no legal stimulus
found so far reaches. The miss is listed in signoff/pending.
