s/{{4{queue_word1\[queue_head\]\[59\]}}, queue_word1\[queue_head\]}/{4'd0, queue_word1[queue_head]}/
