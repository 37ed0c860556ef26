deliberate test bug: chain 7 of release 1.3.1 is expected with 176 flip-flops,
one more than the change stitches, so the chain trace of the scan shift check
must fail its length assertion.

--- a/flow/mon_irq.mk
+++ b/flow/mon_irq.mk
@@ -175,7 +175,7 @@
 # The 1.3 checks, pointed at the changed layout, the patched design
 # description, the list of used spares and the chain lengths of 1.3.1.
 MON_IRQ_USED    = $(MON_IRQ_REPORTS)/mon_irq_used.txt
-MON_IRQ_LENGTHS = 1372,1373,1373,1373,1373,1373,8,175
+MON_IRQ_LENGTHS = 1372,1373,1373,1373,1373,1373,8,176
 MON_IRQ_OWN     = FLOW_RESULTS=$(MON_IRQ_RESULTS) DESIGN_JSON=$(MON_IRQ_JSON)
 MON_IRQ_CHECKS  = $(MON_IRQ_OWN) CHECK_WORK=$(BUILD)/checks/mon_irq CHECK_SPARE_USED=$(MON_IRQ_USED) \
                   CHECK_INSERTION_BEFORE_NS=2.967 CHECK_PHASE_BEFORE_NS=5.538
