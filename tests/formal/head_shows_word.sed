# =============================================================================
# head_shows_word.sed : sample FIFO head reading the word register when empty
# =============================================================================
s/? entries\[read_pointer\] : 32'd0;/? entries[read_pointer] : word;/
