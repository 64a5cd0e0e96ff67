SECDED table missing
====================

This page names the code but gives no table.
