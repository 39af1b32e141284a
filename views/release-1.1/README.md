These are the abstracts of revisions A and B as release 1.1 handed them off (commit 514decc), kept unchanged as the reference of the pin check (`make check-pins`), because the chip has placed the block by them.
