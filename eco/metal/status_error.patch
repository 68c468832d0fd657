diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,7 +146,7 @@
 address  name         access content
 ======== ============ ====== ==================================================================
 0x0000   control      R/W    bit 0 ``enable``: writing 1 sets it, writing 0 has no effect; reset 0
-0x0001   status       R      bit 0 ``idle``, bit 1 ``enable``, bit 2 ``keys_ready``
+0x0001   status       R      bit 0 ``idle``, bit 1 ``enable``, bit 2 ``keys_ready``, bit 3 ``error``
 0x0002   error        R/W1C  bit 0 ``key_overrun``, bit 1 ``config_locked``; sticky, reset 0
 0x0003   q_high       R/W    bits 15:0 ``q_h``; reset 0
 0x0004   n_steps      R/W    bits 10:0 ``n``, mask coefficients a ciphertext; reset 0
@@ -157,6 +157,9 @@
 ``idle`` is 1 when no ciphertext is being taken, processed or returned.
 ``keys_ready`` is 1 when the key buffer holds all 4,096 beats of the next
 step.
+The ``error`` bit of ``status`` is 1 while ``key_overrun`` or
+``config_locked`` is set, so that a driver that polls ``status`` sees an
+error without a second read. It falls once both are cleared in ``error``.
 
 Writes to ``q_high``, ``n_steps`` and ``twiddle`` are carried out only while
 ``enable`` is 0. While it is 1 they are ignored and set ``config_locked``.
diff -ru a/rtl/tile/bru_regs.sv b/rtl/tile/bru_regs.sv
--- a/rtl/tile/bru_regs.sv
+++ b/rtl/tile/bru_regs.sv
@@ -92,7 +92,7 @@
   always_comb begin
     case (addr)
       ADDR_CONTROL: rdata = {31'd0, enable};
-      ADDR_STATUS:  rdata = {29'd0, keys_ready, enable, idle};
+      ADDR_STATUS:  rdata = {28'd0, overrun_bit | locked_bit, keys_ready, enable, idle};
       ADDR_ERROR:   rdata = {30'd0, locked_bit, overrun_bit};
       ADDR_Q_HIGH:  rdata = {16'd0, q_high};
       ADDR_N_STEPS: rdata = {21'd0, n_steps};
