# Base RTL

`rtl/` holds the RTL of release 1.4 (commit 414d8e4), the last release built
by the full flow. It was written out with `git archive 414d8e4 rtl` and must
not be edited.

`make equiv14` synthesizes it as flow variant r14, and that netlist is the
reference of the equivalence check in `signoff/equiv14.toml`. It is also the
base RTL of the next metal-only change, which `flow/eco/eco.mk` builds with
`RTL_DIR` set to this folder.
