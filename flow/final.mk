# the buffer macro has no layout of its own
export GDS_ALLOW_EMPTY = fakeregfile_128x64
