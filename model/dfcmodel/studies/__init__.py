"""Figure scripts of the Doppler method, each writing its record under runs/model/."""
