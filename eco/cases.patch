diff -ru a/tests/cases/defaults_core.hex b/tests/cases/defaults_core.hex
--- a/tests/cases/defaults_core.hex	2026-12-25 14:20:00.643207768 +0000
+++ b/tests/cases/defaults_core.hex	2026-12-25 14:29:08.141969743 +0000
@@ -19,6 +19,7 @@
 //   residual energy 2298 2530 3123 2005
 // Bundle starts 3, input beats 576, expected beats 294, REPORT_COUNT 3, DROP_COUNT 0
 
+500000000000000000000000005a530101
 100000000000000000000000342e4207de
 100000000000000000000000383e0007de
 1000000000000000000000003c2e4207de
