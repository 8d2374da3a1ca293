set threads 7

# the repaired paths from the tile banks crowd the channels' mouths further up
set mouth_height 7.0
