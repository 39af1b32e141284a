# Release 2.0's final DEF of each revision, the base of the metal-only change: one line each with the revision, the
# compressed DEF and the SHA-256 of the DEF itself (after gzip -d), for example
# cabimas_a eco/release_2.0/cabimas_a_6_final.def.gz <64 hex digits>

# Revision A: release 2.0's final DEF (6_final.def of the third repair round) from run r16's clean build of commit
# 5d4abe5, whose flow and sources are release 2.0's (commit 2bfbebf), THREADS=6, make -j2 views views-b. Its sign-off
# gave SIGNOFF PASS with all 16 figures of runs/signoff.csv equal at the record's precision. Compressed with
# gzip -n -9, so the archive repeats.
cabimas_a eco/release_2.0/cabimas_a_6_final.def.gz 25045da8d22d9cb96460a28a8106b4228309655887e77cc422a9b74e474f8320
# Revision B: release 2.0's final DEF (run r15) was not kept, so B's base is release 2.0.1's final DEF, from run r16's
# build of commit 768703d (release 2.0's logic, the flow that mirrors cells itself), THREADS=6, make -j2 views
# views-b. A second build in another folder and environment gave the same DEF. Its sign-off with --record gave
# SIGNOFF PASS (commit bd77bb1 holds the record). Compressed with gzip -n -9.
cabimas_b eco/release_2.0.1/cabimas_b_6_final.def.gz c5f2ec66ba5bbc5aab21e7af534e7fe726aac19ad511c6756bd28bafedbbcf4e
