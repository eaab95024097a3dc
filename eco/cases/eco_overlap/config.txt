000 000000aa
006 0000003c
END
