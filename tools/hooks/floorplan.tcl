# tracks of make_tracks into step with the rows, so that later sessions read them aligned
align_tracks
