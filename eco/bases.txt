# Release 2.0's final DEF of each revision, the base of the metal-only change: one line each with the revision, the
# compressed DEF and the SHA-256 of the DEF itself (after gzip -d), for example
# cabimas_a eco/release_2.0/cabimas_a_6_final.def.gz <64 hex digits>
