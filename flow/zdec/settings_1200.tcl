set threads 7
