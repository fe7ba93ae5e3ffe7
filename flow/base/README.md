# Base of release 1.4

`rtl/` holds the RTL of release 1.3 (commit 1b48480), written out with
`git archive 1b48480 rtl` and not to be edited. `make release` builds release
1.3's layout from it as variant base13 (`flow/eco/eco.mk`, `RTL_DIR`), and
release 1.4's metal-only patch is made on that layout.
